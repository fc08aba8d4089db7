#!/bin/sh
# usage: reset_xcheck.sh NETLIST OUT_DIR, with CHECK_SIM naming the simulator wrapper
set -u
netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
start=$(date +%s)

fail() {
  echo "reset-sim: FAIL $* ($(($(date +%s) - start)) s, $netlist)"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist"
[ -n "${CHECK_SIM:-}" ] || fail "no simulator given in CHECK_SIM"
mkdir -p "$out"
rm -f "$out/netlist.log" "$out/rtl.log"
bench=$root/tests/xreset/hpv_xreset_tb.sv

# netlist, then the RTL
$CHECK_SIM hpv_xreset_tb "$out" "$out/netlist.log" "$netlist" "$bench" || echo "XRESET FAIL simulator exit $?" >> "$out/netlist.log"
rtl=$(python3 -c "import json; print(' '.join('$root/' + name for name in json.load(open('$root/design.json'))['files']))") ||
  fail "no RTL file list in design.json"
$CHECK_SIM hpv_xreset_tb "$out" "$out/rtl.log" $rtl "$bench" || echo "XRESET FAIL simulator exit $?" >> "$out/rtl.log"

verdict() {
  line=$(grep '^XRESET \(PASS\|FAIL\)' "$1" | tail -1)
  echo "${line:-XRESET FAIL no result from the simulator, see $1}"
}
on_netlist=$(verdict "$out/netlist.log")
on_rtl=$(verdict "$out/rtl.log")
summary="netlist ${on_netlist#XRESET }, RTL ${on_rtl#XRESET }"
case "$on_netlist$on_rtl" in
  *FAIL*) fail "$summary" ;;
esac
echo "reset-sim: PASS $summary ($(($(date +%s) - start)) s)"
