#!/usr/bin/env bash
# Seeded RTL faults that the testbench's SRAM checks must report (run bench-01)
# Usage: scripts/sram_fault_cases.sh WORK_DIR [CASE ...]
# A case file in tests/cases/sram_faults holds a line of description, "run:"
# with the plusargs of one bench run, "expect:" with a pattern of the
# message, and then a patch of rtl/ (and of tb/ for a fault in a memory
# model). A case passes when that run passes on the sources as they stand
# and fails on the patched copy with a matching line.
#
# SOURCE names another folder with rtl/, tb/ and design.json, such as the
# ECO's patched copy, and VARIANT a subfolder of the cases (eco1) whose
# files stand in for those of the same name and add cases of their own.
set -euo pipefail

mkdir -p "$1"
work=$(realpath "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_dir=$(realpath "${SOURCE:-.}")
design=$source_dir/design.json
case_root=tests/cases/sram_faults
variant_dir=${VARIANT:+$case_root/$VARIANT}

case_file_of() {
  if [ -n "$variant_dir" ] && [ -f "$variant_dir/$1.patch" ]; then
    echo "$variant_dir/$1.patch"
  else
    echo "$case_root/$1.patch"
  fi
}

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for file in "$case_root"/*.patch ${variant_dir:+"$variant_dir"/*.patch}; do
    [ -f "$file" ] && cases+=("$(basename "$file" .patch)")
  done
  mapfile -t cases < <(printf '%s\n' "${cases[@]}" | sort -u)
fi

declare -A clean
failed=0
for name in "${cases[@]}"; do
  case_file=$(case_file_of "$name")
  if [ ! -f "$case_file" ]; then
    echo "FAIL $name: no case file $case_file"
    failed=1
    continue
  fi
  run_args=$(sed -n 's/^run: //p' "$case_file")
  pattern=$(sed -n 's/^expect: //p' "$case_file")
  if [ -z "$run_args" ] || [ -z "$pattern" ]; then
    echo "FAIL $name: no run or expect line in $case_file"
    failed=1
    continue
  fi

  # the same run on the sources as they stand, once for each plusargs
  clean_log=$work/clean-$(echo "$run_args" | tr -c 'a-z0-9\n' '-').log
  if [ -z "${clean[$run_args]:-}" ]; then
    # shellcheck disable=SC2086
    if DESIGN=$design tools/rtl_sim.sh "$clean_log" "$source_dir/rtl" $run_args \
        && [ "$(grep -E '^BENCH (PASS|FAIL)' "$clean_log" | tail -1)" = "BENCH PASS" ]; then
      clean[$run_args]=pass
    else
      clean[$run_args]=fail
    fi
  fi

  # The faulty copy runs even when the clean run failed, so that its
  # message stays on record, but such a case fails.
  case_dir=$work/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$case_dir/"
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$case_dir" < "$case_file" > "$case_dir/patch.log" 2>&1; then
    echo "FAIL $name: $case_file does not apply, see $case_dir/patch.log"
    failed=1
    continue
  fi
  python3 - "$design" "$case_dir" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl_root = os.path.dirname(design["files"][0])
bench_root = os.path.dirname(design["bench"]["files"][0])
design["files"] = [os.path.join(sys.argv[2], "rtl", os.path.relpath(f, rtl_root)) for f in design["files"]]
design["bench"]["files"] = [os.path.join(sys.argv[2], "tb", os.path.relpath(f, bench_root))
                            for f in design["bench"]["files"]]
json.dump(design, open(os.path.join(sys.argv[2], "design.json"), "w"), indent=2)
EOF

  # shellcheck disable=SC2086
  DESIGN=$case_dir/design.json tools/rtl_sim.sh "$case_dir/run.log" "$case_dir/rtl" $run_args || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$case_dir/run.log" | tail -1 || true)
  line=$(grep -E -m 1 -- "$pattern" "$case_dir/run.log" || true)
  if [ "${clean[$run_args]}" != pass ]; then
    echo "FAIL $name: '$run_args' does not pass on $source_dir, see $clean_log; the faulty copy gave" \
      "${verdict:-no verdict}, ${line:-no line matching '$pattern'}"
    failed=1
  elif [[ $verdict == "BENCH FAIL"* ]] && [ -n "$line" ]; then
    echo "PASS $name: $line"
  else
    echo "FAIL $name: ${verdict:-no verdict}, no line matches '$pattern', see $case_dir/run.log"
    failed=1
  fi
done
exit $failed
