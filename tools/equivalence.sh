#!/usr/bin/env bash
# Proves a gate-level netlist of Gilia-RAS equal to the RTL.
# Usage: tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR
# The netlist may carry scan: scan_en and test_mode are held low and the
# scan outputs are taken off both sides. DESIGN_SOURCES names a patched
# copy of the sources (an ECO's) whose design file gives the reference
# and its top.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=(RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)

design_file=${DESIGN_SOURCES:-$root}/design.json
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_file")

# eqcheck takes no path through a link and no input in its own folder
mkdir -p "$work/in"
rm -f "$work/in"/*

gatesyn ref --top "$top" --lib "$cells" \
  $(for m in "${macros[@]}"; do echo --lib $kit/sg13g2_sram/lib/${m}_slow_1p08V_125C.lib; done) \
  --remove-port scan_out \
  --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" \
  $(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
    "$root" "$design_file")

# The job lets an x of the reference take any value. Only the slot search's
# state case needs that: it is a unique case, so the reference has x where
# two of its items hold and synthesis fills those states as it likes. Any
# other undriven net, three-state driver or full or parallel case stops the
# run until the job has been looked at again.
unexpected=$(grep -E '^(undriven|z|full_case|parallel_case) ' "$work/in/findings.txt" \
  | grep -vE '^parallel_case .*/gilia_slot_search\.sv:[0-9]+$' || true)
if [ -n "$unexpected" ]; then
  echo "the reference holds an x that the job is not set for:"
  echo "$unexpected"
  exit 4
fi

# the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2', text, count=1, flags=re.M)
text, found = re.subn(r'(module\s+' + re.escape(sys.argv[3]) + r'\s*\()([^;]*?)\)\s*;',
                      lambda m: m.group(1) + re.sub(r'\s*,?\s*scan_out\b', '', m.group(2)) + ');', text, count=1, flags=re.S)
if not found:
    sys.exit('%s: no module %s' % (sys.argv[1], sys.argv[3]))
open(sys.argv[2], 'w').write(text)
PY

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', $(for m in "${macros[@]}"; do printf "'%s', " $kit/sg13g2_sram/lib/${m}_slow_1p08V_125C.lib; done | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
