#!/usr/bin/env bash
# Seeded RTL faults that the testbench's SRAM checks must report (run bench-01)
# Usage: scripts/sram_fault_cases.sh WORK_DIR [CASE ...]
# A case file in tests/cases/sram_faults holds a line of description, "run:"
# with the plusargs of one bench run, "expect:" with a pattern of the
# message, and then a patch of rtl/. A case passes when that run passes on
# the RTL and fails on the patched copy with a matching line.
set -euo pipefail

mkdir -p "$1"
work=$(realpath "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for file in tests/cases/sram_faults/*.patch; do
    cases+=("$(basename "$file" .patch)")
  done
fi

declare -A clean
failed=0
for name in "${cases[@]}"; do
  case_file=tests/cases/sram_faults/$name.patch
  run_args=$(sed -n 's/^run: //p' "$case_file")
  pattern=$(sed -n 's/^expect: //p' "$case_file")
  if [ -z "$run_args" ] || [ -z "$pattern" ]; then
    echo "FAIL $name: no run or expect line in $case_file"
    failed=1
    continue
  fi

  # the same run on the RTL as it stands, once for each plusargs
  if [ -z "${clean[$run_args]:-}" ]; then
    clean_log=$work/clean-$(echo "$run_args" | tr -c 'a-z0-9\n' '-').log
    # shellcheck disable=SC2086
    if tools/rtl_sim.sh "$clean_log" rtl $run_args \
        && [ "$(grep -E '^BENCH (PASS|FAIL)' "$clean_log" | tail -1)" = "BENCH PASS" ]; then
      clean[$run_args]=pass
    else
      clean[$run_args]=fail
      echo "FAIL $name: '$run_args' does not pass on the RTL, see $clean_log"
    fi
  fi
  if [ "${clean[$run_args]}" != pass ]; then
    failed=1
    continue
  fi

  # the faulty copy
  case_dir=$work/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  cp -r rtl "$case_dir/rtl"
  if ! patch -s -p1 -d "$case_dir" < "$case_file" > "$case_dir/patch.log" 2>&1; then
    echo "FAIL $name: the patch does not apply, see $case_dir/patch.log"
    failed=1
    continue
  fi

  # shellcheck disable=SC2086
  tools/rtl_sim.sh "$case_dir/run.log" "$case_dir/rtl" $run_args || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$case_dir/run.log" | tail -1 || true)
  line=$(grep -E -m 1 -- "$pattern" "$case_dir/run.log" || true)
  if [[ $verdict == "BENCH FAIL"* ]] && [ -n "$line" ]; then
    echo "PASS $name: $line"
  else
    echo "FAIL $name: ${verdict:-no verdict}, no line matches '$pattern', see $case_dir/run.log"
    failed=1
  fi
done
exit $failed
