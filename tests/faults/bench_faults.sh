#!/bin/sh
# Each broken copy of the RTL in tests/cases/bench_faults.json, with the bench built as sign-off builds it:
# the run named for the copy must fail or hang. Exits non-zero when one passes or cannot be built.
#   tests/faults/bench_faults.sh [NAME ...]     CASES=FILE takes the copies from another list
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/bench-faults}
cases=${CASES:-$root/tests/cases/bench_faults.json}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
names=${*:-$(python3 -c "import json, sys; print(' '.join(c['name'] for c in json.load(open(sys.argv[1]))))" "$cases")}
period=$(python3 -c "import json; print('%g' % json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
bench=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['bench']['files']))")
rtl_names=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")

mkdir -p "$out"

# the faults are built into the fixed RTL, the frozen RTL with the counter patch
rm -rf "$out/fixed"
mkdir -p "$out/fixed"
cp -r "$root/rtl" "$out/fixed/"
patch -s -p1 -d "$out/fixed" < "$root/eco/counts.patch"

# one copy: its line in $dir/result, and caught or missed in $dir/verdict
check_copy() {
  name=$1
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 "$root/tests/faults/break_rtl.py" "$cases" "$name" "$out/fixed/rtl" "$dir/rtl" > "$dir/mutant.txt"; then
    echo "$name: FAIL the broken copy could not be written" > "$dir/result"
    echo missed > "$dir/verdict"
    return
  fi
  files=""
  for f in $rtl_names; do files="$files $dir/rtl/$f"; done
  run=$(python3 -c "import json, sys; print(next(c['run'] for c in json.load(open(sys.argv[1])) if c['name'] == sys.argv[2]))" "$cases" "$name")
  # shellcheck disable=SC2086
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe --prefix Vbench \
      --top-module hpv_tb -o bench --x-initial unique --x-assign unique -I"$root/tb" -I"$root/model" -I"$dir/rtl" \
      "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
      "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $files $bench > "$dir/build.log" 2>&1 ||
     ! make -s -C "$dir/obj" -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$dir/compile.log" 2>&1; then
    echo "$name: FAIL the bench could not be built on the broken copy ($dir/build.log)" > "$dir/result"
    echo missed > "$dir/verdict"
    return
  fi
  # shellcheck disable=SC2086
  (cd "$root" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$dir/run.log" 2>&1)
  status=$?
  first=$(grep -m1 "^ERROR" "$dir/run.log")
  if [ "$(tail -n 1 "$dir/run.log")" = "BENCH PASS" ] || { grep -q "^BENCH PASS" "$dir/run.log" && [ $status -eq 0 ]; }; then
    echo "$name: FAIL $run passed with $(sed 's/^[^:]*: //' "$dir/mutant.txt")" > "$dir/result"
    echo missed > "$dir/verdict"
  else
    echo "$name: caught by $run (exit $status): ${first:-no error line, $(tail -n 1 "$dir/run.log")}" > "$dir/result"
    echo caught > "$dir/verdict"
  fi
}

# The copies are built BENCH_FAULTS_JOBS at a time (4 unless set), each with
# one compile thread, so that the script keeps to four threads.
jobs=${BENCH_FAULTS_JOBS:-4}
caught=0
missed=0
set -- $names
while [ $# -gt 0 ]; do
  batch=""
  while [ $# -gt 0 ] && [ "$(echo $batch | wc -w)" -lt "$jobs" ]; do
    batch="$batch $1"
    shift
  done
  for name in $batch; do
    check_copy "$name" &
  done
  wait
  for name in $batch; do
    cat "$out/$name/result"
    if [ "$(cat "$out/$name/verdict")" = caught ]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  done
done
echo "bench-faults: $caught caught, $missed missed"
test "$missed" -eq 0 && test "$caught" -gt 0
