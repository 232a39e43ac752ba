#!/usr/bin/env bash
# Four-state check of Gilia-RAS, on the RTL and on a gate-level netlist.
# Usage: tools/xcheck.sh NETLIST WORK_DIR
# Both runs start from unknown registers and memories, and fail if a
# control output is unknown in any cycle once the resets are asserted.
set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"

# DESIGN_SOURCES names a patched copy of the sources (an ECO's), which
# holds its own design file and testbench.
sources_dir=${DESIGN_SOURCES:-.}
design_file=$sources_dir/design.json

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_file"'"))["files"]))')
top=$(python3 -c 'import json; print(json.load(open("'"$design_file"'"))["top"])')
bench="$sources_dir/tb/gilia_ras_model.sv $sources_dir/tb/gilia_ras_stimulus.sv $sources_dir/tb/gilia_apb_master.sv tests/cases/xcheck_tb.sv"

failed=0
for design in rtl netlist; do
  if [ "$design" = rtl ]; then
    sources=$rtl
    options=()
  else
    sources=$netlist
    options=(-nospecify)
  fi
  if poppy sim --threads 4 --timescale 1ns/1ps "${options[@]}" \
      -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" "$sources_dir"/tb/models/*.sv $sources $bench \
      "+define+GILIA_TOP=$top" --top xcheck_tb > "$work/$design.log" 2>&1 \
      && grep -qx 'XCHECK PASS' "$work/$design.log"; then
    echo "xcheck $design: pass"
  else
    grep -v 'warning:' "$work/$design.log" | tail -15
    echo "xcheck $design: FAIL, see $work/$design.log"
    failed=1
  fi
done
exit $failed
