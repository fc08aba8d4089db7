#!/bin/sh
# Every bench run on the RTL of a release and on the RTL of this checkout, each with the counter fix
# (eco/counts.patch), with this checkout's bench: every output of the design must agree cycle for
# cycle, and each SRAM must be clocked exactly in the cycles that select it (tests/power/port_trace.sv).
#   tests/power/compare_release.sh          compare every run
#   tests/power/compare_release.sh faults   the first run against a slightly different one, which must be told apart
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/power/compare}
release=${RELEASE:-3c842f9}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mode=${1:-all}

# the released tree and this one, both with the counter fix, since the
# bench reads the counters after abandoned bands
rm -rf "$out"
mkdir -p "$out/release-tree" "$out/current-tree"
git -C "$root" archive "$release" | tar -x -C "$out/release-tree"
git -C "$root" archive HEAD | tar -x -C "$out/current-tree"
for tree in release-tree current-tree; do
  patch -s -p1 -d "$out/$tree" < "$root/eco/counts.patch"
done

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $2" "$1"
}

# the RTL of one tree with the bench of this checkout
build() {
  name=$1
  tree=$2
  rtl=$(json "$tree/design.json" "print(' '.join('$tree/' + f for f in d['files']))")
  bench=$(json "$root/design.json" "print(' '.join('$root/' + f for f in d['bench']['files']))")
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module port_trace \
    -Mdir "$out/$name" -I"$root/tb" -I"$root/model" -I"$tree/rtl" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench "$root/tests/power/port_trace.sv" > "$out/$name.log" 2>&1 ||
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

build release "$out/release-tree" &
build current "$out/current-tree" &
wait
test -x "$out/release/Vport_trace" && test -x "$out/current/Vport_trace"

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
  run "$out/release/Vport_trace" "$out/$name.release.log" $args +period_ns=$period
  if [ "$mode" = faults ]; then
    # a clock 0.1% slower moves the fabric edges against the core's
    # shellcheck disable=SC2086
    run "$out/current/Vport_trace" "$out/$name.current.log" +period_ns=$(echo "$period" | awk '{print $1 * 1.001}') $args
  else
    # shellcheck disable=SC2086
    run "$out/current/Vport_trace" "$out/$name.current.log" $args +period_ns=$period
  fi
  lines=$(wc -l < "$out/$name.release.trace")
  verdicts="$(verdict "$out/$name.release.log") $(verdict "$out/$name.current.log")"
  sram_misses=$(grep -c "^SRAMCLOCK FAIL" "$out/$name.current.log" || true)
  if [ "$lines" -gt 0 ] && cmp -s "$out/$name.release.trace" "$out/$name.current.trace" && [ "$verdicts" = "1 1" ] &&
     [ "$sram_misses" -eq 0 ]; then
    echo "$name: identical, $lines trace lines, SRAM clocks as selected"
    pass=$((pass + 1))
  else
    first=$(diff "$out/$name.release.trace" "$out/$name.current.trace" | grep -m1 "^[<>]" || true)
    echo "$name: differs (BENCH PASS on release and current: $verdicts, $lines trace lines, $sram_misses SRAM clock misses) ${first:+first: $first}"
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
