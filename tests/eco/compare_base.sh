#!/bin/sh
# Every run of the base bench list, with the ECO bench, on the fixed RTL and on the ECO RTL: the traces of records,
# row offsets and register accesses must agree cycle for cycle while RND stays at its reset value. Both carry the
# base revision's fixes, which the rounding change is made on.
#   tests/eco/compare_base.sh          compare every run
#   tests/eco/compare_base.sh faults   the first run against a slightly different one, which must be told apart
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/eco/compare}
copy=${ECO_COPY:-$out/eco-copy}
rtl_patch=${RTL_PATCH:-$root/eco/rtl.patch}
bench_patch=${BENCH_PATCH:-$root/eco/bench.patch}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mode=${1:-all}

# the fixed tree, and the ECO tree with the rounding patches on it
fix_patches=${FIX_PATCHES:-"$root/eco/counts.patch $root/eco/fixes.patch"}
fixed=$out/fixed
rm -rf "$fixed"
mkdir -p "$fixed"
git -C "$root" archive HEAD | tar -x -C "$fixed"
for patch in $fix_patches; do
  patch -s -p1 -d "$fixed" < "$patch"
done
if [ -z "$ECO_COPY" ]; then
  rm -rf "$copy"
  mkdir -p "$copy"
  git -C "$root" archive HEAD | tar -x -C "$copy"
  for patch in $fix_patches "$rtl_patch" "$bench_patch"; do
    if [ ! -f "$patch" ]; then
      echo "missing $patch"
      exit 1
    fi
    patch -s -p1 -d "$copy" < "$patch"
  done
fi

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $2" "$1"
}

# the RTL of one tree with the bench of the ECO tree
build() {
  name=$1
  tree=$2
  rtl=$(json "$tree/design.json" "print(' '.join('$tree/' + f for f in d['files']))")
  bench=$(json "$copy/design.json" "print(' '.join('$copy/' + f for f in d['bench']['files']))")
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module hpv_tb \
    -Mdir "$out/$name" -I"$copy/tb" -I"$copy/model" -I"$tree/rtl" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench > "$out/$name.log" 2>&1 ||
    { tail -30 "$out/$name.log"; exit 1; }
}

# one run: its trace, and its verdict in the log
run() {
  program=$1
  log=$2
  shift 2
  "$program" "$@" +trace < /dev/null | grep -v " Reading \| Writing \|^- " > "$log" || true
  grep "^TRACE " "$log" > "${log%.log}.trace" || true
}

mkdir -p "$out"
build base "$fixed" &
build eco "$copy" &
wait
test -x "$out/base/Vhpv_tb" && test -x "$out/eco/Vhpv_tb"

period=$(json "$root/design.json" "print('%g' % d['clocks'][0]['period_ns'])")
json "$root/design.json" "print('\n'.join(d['bench']['plusargs']))" > "$out/runs.txt"
if [ "$mode" = faults ]; then
  head -1 "$out/runs.txt" > "$out/runs.tmp" && mv "$out/runs.tmp" "$out/runs.txt"
fi

# a run passes with one BENCH PASS line and no BENCH FAIL; the bench prints
# its output-cycle counts after the verdict
verdict() {
  if [ "$(grep -c "^BENCH PASS" "$1")" -eq 1 ] && ! grep -q "^BENCH FAIL" "$1"; then echo 1; else echo 0; fi
}

pass=0
fail=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  run "$out/base/Vhpv_tb" "$out/$name.base.log" $args +period_ns=$period
  if [ "$mode" = faults ]; then
    # a clock 0.1% slower moves the fabric edges against the core's
    # shellcheck disable=SC2086
    run "$out/eco/Vhpv_tb" "$out/$name.eco.log" +period_ns=$(echo "$period" | awk '{print $1 * 1.001}') $args
  else
    # shellcheck disable=SC2086
    run "$out/eco/Vhpv_tb" "$out/$name.eco.log" $args +period_ns=$period
  fi
  lines=$(wc -l < "$out/$name.base.trace")
  verdicts="$(verdict "$out/$name.base.log") $(verdict "$out/$name.eco.log")"
  if [ "$lines" -gt 0 ] && cmp -s "$out/$name.base.trace" "$out/$name.eco.trace" && [ "$verdicts" = "1 1" ]; then
    echo "$name: identical, $lines trace lines"
    pass=$((pass + 1))
  else
    first=$(diff "$out/$name.base.trace" "$out/$name.eco.trace" | grep -m1 "^[<>]" || true)
    echo "$name: differs (BENCH PASS on base and ECO: $verdicts, $lines trace lines) ${first:+first: $first}"
    fail=$((fail + 1))
  fi
done < "$out/runs.txt"

if [ "$mode" = faults ]; then
  if [ "$fail" -eq 1 ]; then
    echo "the different run was told apart"
  else
    echo "the different run was not told apart"
    exit 1
  fi
else
  echo "$pass passed, $fail failed"
  test "$fail" -eq 0
fi
