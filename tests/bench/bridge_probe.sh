#!/bin/sh
# The bridge_reset run, which reaches inside the design and so stays out of the sign-off bench: the bench built with
# BRIDGE_PROBE defined from a revision's patched sources, run once. It passes only on BENCH PASS.
#   tests/bench/bridge_probe.sh SOURCE            the sources of a revision (build/hpv_fix/source)
#   tests/bench/bridge_probe.sh SOURCE faults     the same bench with the frozen base's bridge, which must fail
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(cd "$1" && pwd)
mode=${2:-run}
out=${OUT:-$root/build/bench-bridge}/$mode
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
rm -rf "$out"
mkdir -p "$out/rtl"

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $1" "$source/design.json"
}
cp $(json "print(' '.join(d['files']))") "$out/rtl/"
if [ "$mode" = faults ]; then
  cp "$root/rtl/hpv_ahb_bridge.v" "$out/rtl/hpv_ahb_bridge.v"
fi
rtl=$(json "import os; print(' '.join('$out/rtl/' + os.path.basename(f) for f in d['files']))")
bench=$(json "print(' '.join(d['bench']['files']))")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DBRIDGE_PROBE \
  --x-initial unique --x-assign unique --top-module hpv_tb -Mdir "$out/obj" \
  -I"$source/tb" -I"$source/model" -I"$out/rtl" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench > "$out/build.log" 2>&1 ||
  { tail -30 "$out/build.log"; echo "bench-bridge: FAIL the bench did not build"; exit 1; }
period=$(json "print('%g' % d['clocks'][0]['period_ns'])")

"$out/obj/Vhpv_tb" +verilator+seed+1 +test=bridge_reset +seed=18 +period_ns="$period" < /dev/null > "$out/run.log" 2>&1 || true
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1)
first=$(grep -m1 -E "^ERROR|^%Error|fatal" "$out/run.log" || true)
echo "bench-bridge $mode: ${verdict:-no verdict} ${first:+(first: $first)}"
if [ "$mode" = faults ]; then
  [ "$verdict" != "BENCH PASS" ]
else
  [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"
fi
