#!/usr/bin/env bash
# Runs one test of the testbench on a gate-level netlist of gilia_ras.
# Usage: tools/gatesim.sh NETLIST TEST WORK_DIR [FROM_NS TO_NS]
# Writes WORK_DIR/TEST.log. With a window, the run ends at TO_NS and
# WORK_DIR/TEST.saif holds the activity of every net of the design from
# FROM_NS on, which is what the power check reads.
set -euo pipefail

netlist=$(realpath "$1")
test_name=$2
mkdir -p "$3"
work=$(realpath "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"

# DESIGN_SOURCES names a patched copy of the sources (an ECO's), which
# holds its own design file and testbench.
sources_dir=${DESIGN_SOURCES:-.}
design_file=$sources_dir/design.json

bench=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_file"'"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("'"$design_file"'"))["bench"]["top"])')

# Registers, cell flops and the SRAM models start at 0, so that nothing is
# unknown before the reset has acted and the memories read back zeros
# where nothing was written.
arguments=(sim --threads 4 --timescale 1ns/1ps -nospecify -initreg 0 --x-initial 0
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v"
  "$sources_dir"/tb/models/*.sv "$netlist" $bench --top "$top" "+test=$test_name"
  --status "$work/$test_name.status" --status-ended)

if [ $# -ge 5 ]; then
  from_ps=$(python3 -c "print(round(float('$4') * 1000))")
  to_ps=$(python3 -c "print(round(float('$5') * 1000))")
  arguments+=(--activity "$work/$test_name.saif" --activity-scope "$top.dut"
    --activity-from "$from_ps" -timeout "$to_ps")
  poppy "${arguments[@]}" > "$work/$test_name.log" 2>&1 || true
  # The run must end at the window's end, by the time-out or by its own
  # finish, and on no error. The status gives the time of its last event.
  ended=$(sed -n 's/^\(timeout\|finish\) \([0-9]*\)$/\2/p' "$work/$test_name.status")
  if [ -z "$ended" ] || [ "$ended" -gt "$to_ps" ] || [ $((to_ps - ended)) -gt 10000 ]; then
    echo "gatesim: $test_name did not run to ${5} ns: $(tr '\n' ' ' < "$work/$test_name.status")"
    exit 1
  fi
  if grep -E '^(ERROR|BENCH FAIL)' "$work/$test_name.log"; then
    exit 1
  fi
else
  if ! poppy "${arguments[@]}" > "$work/$test_name.log" 2>&1; then
    grep -v 'warning:' "$work/$test_name.log" | tail -20
    echo "gatesim: $test_name failed on $netlist"
    exit 1
  fi
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/$test_name.log" | tail -1)" != "BENCH PASS" ]; then
    echo "gatesim: $test_name gave no BENCH PASS"
    exit 1
  fi
fi
grep '^FIGURE' "$work/$test_name.log" || true
