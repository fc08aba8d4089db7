#!/bin/sh
# Every bench run on the frozen RTL and on the counter-patched RTL: every
# output must agree cycle for cycle, but for the read data of DEFECT_COUNT
# (0x024) and STREAK_COUNT (0x028) (tests/eco/counter_trace.sv).
# Runs that read those counters after an abandoned band differ there, and
# fail on the frozen RTL alone.
#   tests/eco/compare_counts.sh          compare every run
#   tests/eco/compare_counts.sh faults   a patched copy whose BAND_COUNT also
#                                        counts kind 3 records must be told apart
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/eco/compare-counts}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mode=${1:-all}
copy=$out/patched

rm -rf "$copy"
mkdir -p "$copy"
git -C "$root" archive HEAD | tar -x -C "$copy"
patch -s -p1 -d "$copy" < "$root/eco/counts.patch"
if [ "$mode" = faults ]; then
  sed -i 's/^\( *\)if (band_done)$/\1if (count_done)/' "$copy/rtl/hpv_regs.v"
  grep -q '^ *if (count_done)$' "$copy/rtl/hpv_regs.v" || { echo "the fault was not made"; exit 1; }
fi

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $2" "$1"
}

build() {
  name=$1
  tree=$2
  rtl=$(json "$tree/design.json" "print(' '.join('$tree/' + f for f in d['files']))")
  bench=$(json "$root/design.json" "print(' '.join('$root/' + f for f in d['bench']['files']))")
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module counter_trace \
    -Mdir "$out/$name" -I"$root/tb" -I"$root/model" -I"$tree/rtl" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench "$root/tests/eco/counter_trace.sv" > "$out/$name.log" 2>&1 ||
    { tail -30 "$out/$name.log"; exit 1; }
}

run() {
  program=$1
  log=$2
  shift 2
  "$program" "$@" +trace < /dev/null | grep -v " Reading \| Writing \|^- " > "$log" || true
  grep "^TRACE " "$log" > "${log%.log}.trace" || true
}

verdict() {
  if [ "$(grep -c "^BENCH PASS" "$1")" -eq 1 ] && ! grep -q "^BENCH FAIL" "$1"; then echo 1; else echo 0; fi
}

# the trace without the counters' read data
blank() {
  grep -v "^TRACE counter " "$1" || true
}

mkdir -p "$out"
build frozen "$root" &
build patched "$copy" &
wait
test -x "$out/frozen/Vcounter_trace" && test -x "$out/patched/Vcounter_trace"

period=$(json "$root/design.json" "print('%g' % d['clocks'][0]['period_ns'])")
json "$root/design.json" "print('\n'.join(d['bench']['plusargs']))" > "$out/runs.txt"

identical=0
counters=0
fail=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  run "$out/frozen/Vcounter_trace" "$out/$name.frozen.log" $args +period_ns=$period
  # shellcheck disable=SC2086
  run "$out/patched/Vcounter_trace" "$out/$name.patched.log" $args +period_ns=$period
  lines=$(wc -l < "$out/$name.frozen.trace")
  frozen=$(verdict "$out/$name.frozen.log")
  patched=$(verdict "$out/$name.patched.log")
  blank "$out/$name.frozen.trace" > "$out/$name.frozen.blank"
  blank "$out/$name.patched.trace" > "$out/$name.patched.blank"
  if [ "$lines" -gt 0 ] && cmp -s "$out/$name.frozen.trace" "$out/$name.patched.trace" && [ "$frozen$patched" = 11 ]; then
    echo "$name: identical, $lines trace lines"
    identical=$((identical + 1))
  elif [ "$lines" -gt 0 ] && cmp -s "$out/$name.frozen.blank" "$out/$name.patched.blank" && [ "$patched" = 1 ]; then
    reads=$(diff "$out/$name.frozen.trace" "$out/$name.patched.trace" | grep -c "^<" || true)
    echo "$name: equal but for $reads counter reads, $lines trace lines, BENCH PASS on the frozen RTL $frozen and on the patched RTL $patched"
    diff "$out/$name.frozen.trace" "$out/$name.patched.trace" | grep "^[<>]" | sed 's/^/  /'
    counters=$((counters + 1))
  else
    first=$(diff "$out/$name.frozen.blank" "$out/$name.patched.blank" | grep -m1 "^[<>]" || true)
    echo "$name: differs (BENCH PASS on the frozen and the patched RTL: $frozen $patched, $lines trace lines) ${first:+first: $first}"
    fail=$((fail + 1))
  fi
done < "$out/runs.txt"

echo "$identical identical, $counters equal but for counter reads, $fail differ"
if [ "$mode" = faults ]; then
  [ "$fail" -gt 0 ] && echo "the different runs were told apart" || { echo "the different runs were not told apart"; exit 1; }
else
  test "$fail" -eq 0
fi
