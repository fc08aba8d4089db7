#!/bin/sh
# usage: scan_shift.sh NETLIST OUT_DIR, with CHECK_SIM naming the simulator wrapper
set -u
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

fail() {
  echo "scan-sim: FAIL $* ($(($(date +%s) - start)) s, $netlist)"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist"
[ -n "${CHECK_SIM:-}" ] || fail "no simulator given in CHECK_SIM"
mkdir -p "$out"
rm -f "$out/trace.log" "$out/sim.log" "$out/hpv_scan_chains.svh"

# chains as the netlist connects them
python3 "$root/scripts/scan_shift.py" "$netlist" "$out" > "$out/trace.log" 2>&1
traced=$?
chains=$(sed -n 's/^trace: .* scan flops, chains of //p' "$out/trace.log")
[ -n "$chains" ] && [ -s "$out/hpv_scan_chains.svh" ] || fail "chain trace did not finish, see $out/trace.log"

# shift every chain
$CHECK_SIM hpv_scan_tb "$out" "$out/sim.log" "$netlist" "$root/tests/scan/hpv_scan_tb.sv"
simulated=$?
result=$(grep '^SCAN \(PASS\|FAIL\)' "$out/sim.log" | tail -1)
seconds=$(($(date +%s) - start))

if [ $traced -eq 0 ] && [ $simulated -eq 0 ] && [ "${result#SCAN PASS}" != "$result" ]; then
  echo "scan-sim: PASS chains of $chains flops, ${result#SCAN PASS } ($seconds s)"
  exit 0
fi
problem=$(grep '^trace: ' "$out/trace.log" | grep -v 'scan flops, chains of' | head -1)
[ -n "$result" ] || result="no result from the simulator (exit $simulated), see $out/sim.log"
fail "chains of $chains flops, ${problem:+${problem#trace: }, }simulation ${result#SCAN }"
