#!/bin/bash
# usage: tests/mutants/trace.sh [PATCH..]   trace every bench run of each mutant (default: every survivor
#                                          patch, tests/cases/mutants and its differ/)
#        tests/mutants/trace.sh faults      a survivor known to change an output must be told apart
# Each patch is applied to a copy of rtl/, and the bench is built on it with
# tests/power/port_trace.sv as the simulator builds it for
# tests/power/compare_release.sh. The twelve runs of design.json are compared
# with those of the unmutated RTL, and one line is printed for each mutant:
# DIFFER with the run, clock, cycle and output bits of the first difference,
# IDENTICAL, or FAIL where the patch, the build or a run did not complete.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/mutants/traces}
cases=$root/tests/cases/mutants
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
jobs=${MUTANT_JOBS:-4}
run_limit=${MUTANT_RUN_LIMIT:-300}
mode=all
if [ "${1:-}" = faults ]; then
  mode=faults
  set -- "$cases/differ/reset_sync_stage1_unreset.patch"
elif [ $# -eq 0 ]; then
  set -- "$cases"/*.patch "$cases"/differ/*.patch
fi

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $2" "$1"
}

rm -rf "$out"
mkdir -p "$out"
period=$(json "$root/design.json" "print('%g' % d['clocks'][0]['period_ns'])")
json "$root/design.json" "print('\n'.join(d['bench']['plusargs']))" > "$out/runs.txt"
files=$(json "$root/design.json" "print(' '.join(d['files']))")
bench=$(json "$root/design.json" "print(' '.join('$root/' + f for f in d['bench']['files']))")

# the bench on one tree, single-threaded so that several build side by side
build() {
  local tree=$1 folder=$2
  local rtl status
  rtl=$(for file in $files; do printf '%s ' "$tree/$file"; done)
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module port_trace \
    -Mdir "$folder/obj" -I"$root/tb" -I"$root/model" -I"$tree/rtl" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench \
    "$root/tests/power/port_trace.sv" > "$folder/build.log" 2>&1
  status=$?

  # the precompiled headers take some 180 MB of every build and are not needed to run it
  rm -f "$folder"/obj/*.gch
  [ $status -eq 0 ] && test -x "$folder/obj/Vport_trace"
}

# every run of one build; a run counts only if it gives the bench's verdict and leaves a trace
run_all() {
  local folder=$1
  local args name status
  mkdir -p "$folder/runs"
  while read -r args; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    timeout "$run_limit" "$folder/obj/Vport_trace" $args +period_ns=$period +trace < /dev/null 2>&1 |
      grep -v " Reading \| Writing \|^- " > "$folder/runs/$name.out"
    status=${PIPESTATUS[0]}
    grep "^TRACE " "$folder/runs/$name.out" > "$folder/runs/$name.trace"
    grep -v "^TRACE " "$folder/runs/$name.out" > "$folder/runs/$name.log"
    rm -f "$folder/runs/$name.out"
    if [ "$status" -ne 0 ] || [ "$(grep -c "^BENCH \(PASS\|FAIL\)$" "$folder/runs/$name.log")" -ne 1 ] ||
       [ ! -s "$folder/runs/$name.trace" ]; then
      echo "run $name did not complete (exit $status)"
      return 1
    fi
  done < "$out/runs.txt"
}

# one mutant: its verdict line goes to its folder
trace_mutant() {
  local patch=$1
  local name work start verdict args run result
  name=$(basename "$patch" .patch)
  work=$out/$name
  mkdir -p "$work/source"
  start=$(date +%s)
  verdict=""

  cp -r "$root/rtl" "$work/source/rtl"
  if ! patch -d "$work/source" -p1 -s --no-backup-if-mismatch < "$patch" > "$work/patch.log" 2>&1 ||
     diff -rq "$root/rtl" "$work/source/rtl" > /dev/null; then
    verdict="FAIL the patch does not apply or changes nothing"
  elif ! build "$work/source" "$work"; then
    verdict="FAIL the build did not complete (log $work/build.log)"
  elif ! run_all "$work" > "$work/runs.log"; then
    verdict="FAIL $(cat "$work/runs.log")"
  fi

  if [ -z "$verdict" ]; then
    verdict=IDENTICAL
    while read -r args; do
      run=$(echo "$args" | tr -d '+' | tr ' ' ',')
      if ! result=$(python3 "$root/tests/mutants/first_difference.py" "$out/rtl/runs/$run.trace" "$work/runs/$run.trace" "$period" < /dev/null); then
        verdict="FAIL the traces of run $run could not be compared"
        break
      fi
      if [ "$result" != identical ]; then
        verdict="DIFFER run=$run $result"
        break
      fi
    done < "$out/runs.txt"
  fi

  # the bench's verdicts and the SRAM clock check, for the record
  grep -c "^BENCH PASS$" "$work"/runs/*.log > "$work/bench_pass.txt" 2>/dev/null
  grep -c "^SRAMCLOCK FAIL" "$work"/runs/*.log > "$work/sram_clock.txt" 2>/dev/null
  rm -rf "$work/obj" "$work/source"
  if [ "$verdict" = IDENTICAL ]; then
    rm -f "$work"/runs/*.trace
  fi
  echo "$name: $verdict ($(( $(date +%s) - start )) s)" > "$work/verdict"
}

start_all=$(date +%s)

# the unmutated RTL, built and run once for every mutant
mkdir -p "$out/rtl"
if ! build "$root" "$out/rtl"; then
  echo "FAIL the bench on the unmutated RTL did not build (log $out/rtl/build.log)"
  exit 1
fi
if ! run_all "$out/rtl" > "$out/rtl/runs.log" ||
   [ "$(cat "$out"/rtl/runs/*.log | grep -c "^BENCH PASS$")" -ne "$(wc -l < "$out/runs.txt")" ]; then
  echo "FAIL the unmutated RTL does not pass every run: $(cat "$out/rtl/runs.log")"
  exit 1
fi

for patch in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  trace_mutant "$patch" &
done
wait

identical=0; differ=0; fail=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  if [ -f "$out/$name/verdict" ]; then
    line=$(cat "$out/$name/verdict")
  else
    line="$name: FAIL no verdict"
  fi
  echo "$line"
  case $line in
    *": IDENTICAL "*) identical=$((identical + 1)) ;;
    *": DIFFER "*) differ=$((differ + 1)) ;;
    *) fail=$((fail + 1)) ;;
  esac
done
total=$(( $(date +%s) - start_all ))

if [ $mode = faults ]; then
  echo "mutant-traces-faults: $differ of $# mutants told apart, in $total s"
  [ $differ -eq $# ]
else
  echo "mutant-traces: $identical identical, $differ differ, $fail failed, in $total s"
  [ $fail -eq 0 ]
fi
