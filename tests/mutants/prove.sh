#!/bin/bash
# usage: tests/mutants/prove.sh [PATCH..]   prove each mutant (default: tests/cases/mutants/*.patch)
#        tests/mutants/prove.sh faults      broken mutants (tests/cases/mutants/faults) must be shown to differ
#        tests/mutants/prove.sh differ      survivors known to change an output (tests/cases/mutants/differ) likewise
# Each patch is applied to a copy of rtl/ and proved against rtl/ from the
# reset, on the unit named by its 'Unit:' line. One line is printed for each:
# PASS (equivalent), FAIL (a difference, or the proof could not run) or
# UNDECIDED (no answer within the budget), with the run time.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/mutants}
cases=$root/tests/cases/mutants
mode=all
if [ "${1:-}" = faults ] || [ "${1:-}" = differ ]; then
  mode=$1
  shift
  set -- "$cases"/$mode/*.patch
elif [ $# -eq 0 ]; then
  set -- "$cases"/*.patch
fi
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")

mkdir -p "$out"
pass=0; fail=0; undecided=0; differ=0; start_all=$(date +%s)
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  unit=$(sed -n 's/^Unit: *//p' "$patch" | head -1)
  params=$(sed -n 's/^Parameters: *//p' "$patch" | head -1)
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work/source"
  start=$(date +%s)

  # mutated copy
  cp -r "$root/rtl" "$work/source/rtl"
  if [ -z "$unit" ] || ! patch -d "$work/source" -p1 -s --no-backup-if-mismatch < "$patch" > "$work/patch.log" 2>&1 \
     || diff -rq "$root/rtl" "$work/source/rtl" > /dev/null; then
    echo "FAIL $name: the patch does not apply or changes nothing"
    fail=$((fail + 1)); continue
  fi

  # ports of the unit; the test inputs are held at 0 as in functional operation
  case $unit in
    hpv_top)        clocks="clk ahb_hclk"; resets="rst_n ahb_hresetn" ;;
    hpv_ahb_bridge) clocks="ahb_hclk"; resets="fabric_rst_n core_rst_n_async" ;;
    hpv_reset_sync) clocks="clk"; resets="rst_n_async" ;;
    *)              clocks="clk"; resets="rst_n" ;;
  esac
  header=$(sed -n "/^module $unit\b/,/);/p" $root/rtl/*.v)
  constants=""
  for port in dft_scan_en dft_test_mode; do
    if echo "$header" | grep -q "input .*\b$port\b"; then
      constants="$constants $port"
    fi
  done
  golden=$(for file in $rtl; do printf '%s ' "$root/$file"; done)
  candidate=$(for file in $rtl; do printf '%s ' "$work/source/$file"; done)

  MUTANT_CLOCKS=$clocks MUTANT_RESETS=$resets MUTANT_CONSTANTS=$constants MUTANT_PARAMS=$params \
    "$root/tools/mutant_equiv.sh" "$out/proofs/$name" "$unit" "$golden" "$candidate" > "$work/proof.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  case $status in
    0) verdict=PASS; pass=$((pass + 1)) ;;
    2) verdict=UNDECIDED; undecided=$((undecided + 1)) ;;
    1) verdict=FAIL; fail=$((fail + 1)); differ=$((differ + 1)) ;;
    *) verdict=FAIL; fail=$((fail + 1)) ;;
  esac
  echo "$verdict $name on $unit in $seconds s (exit $status, log $work/proof.log)"
done
total=$(( $(date +%s) - start_all ))

# a broken mutant counts as seen only where the checker shows a difference
if [ $mode != all ]; then
  echo "mutant-proofs-$mode: $differ of $# mutants shown to differ, in $total s"
  [ $differ -eq $# ]
else
  echo "mutant-proofs: $pass passed, $fail failed, $undecided undecided, in $total s"
  [ $fail -eq 0 ] && [ $undecided -eq 0 ]
fi
