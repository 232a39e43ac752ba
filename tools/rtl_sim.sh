#!/usr/bin/env bash
# Runs one testbench run on the RTL of design.json, or on a copy of it.
# Usage: tools/rtl_sim.sh LOG RTL_DIR [PLUSARG ...]
# RTL_DIR stands in for the folder of the design's RTL files. DESIGN names
# another design file (default design.json), for example the ECO's patched
# sources; the memory models are taken from models/ beside its bench. The
# exit code is the simulator's, which is 1 on $error or a failed assertion.
set -euo pipefail

log=$(realpath -m "$1")
rtl_dir=$(realpath "$2")
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"
design=${DESIGN:-design.json}

# design's RTL with its folder replaced by RTL_DIR, then bench, top and period
read_design() {
  python3 - "$design" "$rtl_dir" "$1" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
files = design["files"]
rtl_root = os.path.dirname(files[0])
if sys.argv[3] == "rtl":
    print(" ".join(os.path.join(sys.argv[2], os.path.relpath(f, rtl_root)) for f in files))
elif sys.argv[3] == "bench":
    print(" ".join(design["bench"]["files"]))
elif sys.argv[3] == "models":
    print(os.path.join(os.path.dirname(design["bench"]["files"][0]), "models"))
elif sys.argv[3] == "top":
    print(design["bench"]["top"])
else:
    print(design["clocks"][0]["period_ns"])
EOF
}
rtl=$(read_design rtl)
bench=$(read_design bench)
models=$(read_design models)
top=$(read_design top)
period=$(read_design period)

# The clock gates of the RTL are kit cells, taken from the kit's models
# without their timing checks. The period goes last, as in the sign-off's
# bench runs.
# shellcheck disable=SC2086
poppy sim --threads 1 --build-threads "${JOBS:-4}" --timescale 1ns/1ps -nospecify \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  "$models"/*.sv $rtl $bench --top "$top" "$@" "+period_ns=$period" \
  > "$log" 2>&1
