#!/bin/sh
# The bench on a copy of the RTL with faults built in (tests/bench/faults.py): each fault, switched on alone,
# must make its run end without BENCH PASS, and every such run must pass with no fault on. PERIOD_NS sets the
# core period (design.json's if unset).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/bench-faults}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
rm -rf "$out"
mkdir -p "$out"
python3 "$root/tests/bench/faults.py" "$out" > "$out/faults.txt"

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $1" "$root/design.json"
}
rtl=$(json "print(' '.join('$out/' + f for f in d['files']))")
bench=$(json "print(' '.join('$root/' + f for f in d['bench']['files']))")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module hpv_tb -Mdir "$out/obj" -I"$root/tb" -I"$root/model" -I"$out/rtl" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench > "$out/build.log" 2>&1 ||
  { tail -30 "$out/build.log"; echo "bench-faults: FAIL the bench did not build"; exit 1; }
period=${PERIOD_NS:-$(json "print('%g' % d['clocks'][0]['period_ns'])")}

# one run; prints its verdict, or none
run() {
  log=$1
  shift
  "$out/obj/Vhpv_tb" +verilator+seed+1 "$@" +period_ns="$period" < /dev/null > "$log" 2>&1 || true
  grep -o "^BENCH PASS\|^BENCH FAIL" "$log" | tail -1
}

status=0
for args in $(cut -d' ' -f2 "$out/faults.txt" | sort -u); do
  set -- $(echo "+$args" | sed 's/,seed=/ +seed=/')
  verdict=$(run "$out/$args.clean.log" "$@")
  echo "no fault, $args: ${verdict:-no verdict}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
while read -r name args; do
  set -- $(echo "+$args" | sed 's/,seed=/ +seed=/')
  verdict=$(run "$out/$name.log" "$@" +fault="$name")
  first=$(grep -m1 "^ERROR" "$out/$name.log" || true)
  echo "$name, $args: ${verdict:-no verdict} ${first}"
  [ "$verdict" != "BENCH PASS" ] || status=1
done < "$out/faults.txt"
if [ $status -eq 0 ]; then
  echo "check-faults: PASS the bench fails on every fault and passes without"
else
  echo "check-faults: FAIL the bench passed a fault or failed without one"
fi
exit $status
