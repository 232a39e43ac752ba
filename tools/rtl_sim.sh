#!/usr/bin/env bash
# Runs one testbench run on the RTL of design.json, or on a copy of it.
# Usage: tools/rtl_sim.sh LOG RTL_DIR [PLUSARG ...]
# RTL_DIR stands in for rtl/ in the design's file list. The exit code is the
# simulator's, which is 1 on $error or a failed assertion.
set -euo pipefail

log=$(realpath -m "$1")
rtl_dir=$(realpath "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The clock gates of the RTL are kit cells, taken from the kit's models
# without their timing checks. The period goes last, as in the sign-off's
# bench runs.
# shellcheck disable=SC2086
poppy sim --threads 1 --build-threads "${JOBS:-4}" --timescale 1ns/1ps -nospecify \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  tb/models/*.sv ${rtl//rtl\//$rtl_dir/} $bench --top "$top" "$@" "+period_ns=$period" \
  > "$log" 2>&1
