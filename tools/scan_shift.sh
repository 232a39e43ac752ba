#!/usr/bin/env bash
# Shifts a pattern through every scan chain of a stitched netlist.
# Usage: tools/scan_shift.sh NETLIST WORK_DIR [CHAIN_RECORD]
# The chains are traced in the netlist from scan_in to scan_out, and
# compared with the layout flow's record when one is given.
set -euo pipefail

if [ ! -e "$1" ]; then
  echo "ERROR: $1: No such file"
  exit 1
fi
netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
record=${3:+$(realpath "$3")}
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=(RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
cd "$root"

# A stitched netlist is flat, so its one module is the top.
top=$(grep -m1 -oE '^module +[A-Za-z_][A-Za-z0-9_]*' "$netlist" | awk '{print $2}' || true)
if [ -z "$top" ]; then
  echo "scan shift: no module in $netlist"
  exit 1
fi

python3 scripts/scan_chains.py "$netlist" --chains 16 --plusargs "$work/chains.args" \
  ${record:+--report "$record"} \
  --liberty "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  $(for sram in "${srams[@]}"; do echo --liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib; done)

# The kit's SRAM models stand in for the testbench's, whose checks would
# stop the run on the unknown enables that shifting drives.
if poppy sim --threads 4 --timescale 1ns/1ps -nospecify \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(for sram in "${srams[@]}"; do echo $kit/sg13g2_sram/verilog/$sram.v; done) \
    "$netlist" tests/cases/scan_shift_tb.sv "+define+GILIA_TOP=$top" --top scan_shift_tb -f "$work/chains.args" \
    > "$work/shift.log" 2>&1 \
    && grep -qx 'SCAN PASS' "$work/shift.log"; then
  grep '^chain ' "$work/shift.log"
  echo "scan shift: pass"
else
  grep -v 'warning:' "$work/shift.log" | tail -25
  echo "scan shift: FAIL, see $work/shift.log"
  exit 1
fi
