#!/bin/sh
# usage: scan_capture.sh NETLIST REFERENCE LIBERTY OUT_DIR, with CHECK_SIM naming the simulator wrapper
set -u
netlist=$1
reference=$2
liberty=$3
out=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

fail() {
  echo "scan-capture: FAIL $* ($(($(date +%s) - start)) s, $netlist)"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist"
[ -s "$reference" ] || fail "no pre-scan netlist $reference"
[ -n "${CHECK_SIM:-}" ] || fail "no simulator given in CHECK_SIM"
mkdir -p "$out"
rm -f "$out/patterns.log" "$out/sim.log" "$out/hpv_capture_sizes.svh" "$out/hpv_capture_design.svh"

# chains, the reference with a load net on each flop, and the patterns
python3 "$root/scripts/scan_capture.py" "$netlist" "$reference" "$liberty" "$out" "$@" > "$out/patterns.log" 2>&1 ||
  fail "$(grep '^capture: ' "$out/patterns.log" | tail -1 | sed 's/^capture: //') (patterns not made, see $out/patterns.log)"
[ -s "$out/hpv_capture_design.svh" ] || fail "patterns not made, see $out/patterns.log"

# shift, capture and shift out on both netlists
$CHECK_SIM hpv_capture_tb "$out" "$out/sim.log" "$netlist" "$out/reference.v" "$root/tests/scan/hpv_capture_tb.sv" "+capture_dir=$out"
simulated=$?
result=$(grep '^CAPTURE \(PASS\|FAIL\)' "$out/sim.log" | tail -1)
gates=$(sed -n 's/^CAPTURE GATES //p' "$out/sim.log" | tr '\n' ';' | sed 's/;$//; s/;/, /g')
seconds=$(($(date +%s) - start))

if [ $simulated -eq 0 ] && [ "${result#CAPTURE PASS}" != "$result" ]; then
  echo "scan-capture: PASS ${result#CAPTURE PASS } ($gates) ($seconds s)"
  exit 0
fi
[ -n "$result" ] || result="no result from the simulator (exit $simulated), see $out/sim.log"
fail "${result#CAPTURE FAIL } ${gates:+($gates)}"
