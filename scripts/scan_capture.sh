#!/bin/sh
# usage: scan_capture.sh NETLIST REFERENCE LIBERTY OUT_DIR [PATTERN OPTIONS], with
# CHECK_SIM naming the simulator wrapper and CAPTURE_PARTS the runs side by side
set -u
netlist=$1
reference=$2
liberty=$3
out=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
parts=${CAPTURE_PARTS:-4}
start=$(date +%s)

fail() {
  echo "scan-capture: FAIL $* ($(($(date +%s) - start)) s, $netlist)"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist"
[ -s "$reference" ] || fail "no pre-scan netlist $reference"
[ -n "${CHECK_SIM:-}" ] || fail "no simulator given in CHECK_SIM"
mkdir -p "$out"
rm -rf "$out"/part_* "$out/patterns.log" "$out/sim.log" "$out/hpv_capture_sizes.svh" "$out/hpv_capture_design.svh"

# chains, the reference with a load net on each flop, and the patterns
python3 "$root/scripts/scan_capture.py" "$netlist" "$reference" "$liberty" "$out" --parts "$parts" "$@" > "$out/patterns.log" 2>&1 ||
  fail "$(grep '^capture: ' "$out/patterns.log" | tail -1 | sed 's/^capture: //') (patterns not made, see $out/patterns.log)"
folders=$(ls -d "$out"/part_* 2>/dev/null) || folders=$out
for folder in $folders; do
  [ -s "$folder/hpv_capture_design.svh" ] || fail "patterns not made in $folder, see $out/patterns.log"
done

# Shift, capture and shift out on both netlists, one thread for each part,
# since the simulator keeps to about one core on this design.
pids=""
for folder in $folders; do
  part=""
  [ "$folder" = "$out" ] || part=+capture_part
  CHECK_SIM_THREADS=1 $CHECK_SIM hpv_capture_tb "$folder" "$folder/sim.log" "$netlist" "$out/reference.v" \
    "$root/tests/scan/hpv_capture_tb.sv" "+capture_dir=$folder" $part &
  pids="$pids $!"
done
simulated=0
for pid in $pids; do
  wait "$pid" || simulated=1
done

# every part must pass, and every gate must open in one of them
results=""
failed=0
for folder in $folders; do
  result=$(grep '^CAPTURE \(PASS\|FAIL\)' "$folder/sim.log" | tail -1)
  [ -n "$result" ] || result="CAPTURE FAIL no result from the simulator, see $folder/sim.log"
  result=$(echo "$result" | sed 's/, 0 gates never opened$//')
  [ "${result#CAPTURE PASS}" != "$result" ] || { failed=1; results="$results; ${folder#$out/}: ${result#CAPTURE FAIL }"; }
done
gates=$(cat $(for folder in $folders; do echo "$folder/sim.log"; done) | awk '
  /^CAPTURE OPENED / { count[$4] += $3; kind = $5; for (i = 6; i <= NF; i++) kind = kind " " $i; kinds[$4] = kind }
  END {
    for (gate in count) { total[kinds[gate]]++; if (count[gate] > 0) opened[kinds[gate]]++; else if (++never <= 5) first = first " " gate }
    count_kinds = split("unit,SRAM,FIFO entry,other", order, ",")
    for (number = 1; number <= count_kinds; number++) {
      kind = order[number]
      if (kind in total) { line = line sep kind ": " opened[kind] + 0 " of " total[kind] " opened"; sep = ", "; gates += total[kind] }
    }
    printf "%d|%d|%s|%s\n", gates, never, line, first
  }')
total=${gates%%|*}
rest=${gates#*|}
never=${rest%%|*}
rest=${rest#*|}
kinds=${rest%%|*}
unopened=${rest#*|}
changed=$(cat $(for folder in $folders; do echo "$folder/sim.log"; done) | sed -n 's/^CAPTURE PASS .*, \([0-9]*\) flop values changed.*/\1/p' | awk '{ sum += $1 } END { print sum + 0 }')
patterns=$(sed -n 's/^capture: .* \([0-9]*\) patterns, .*/\1/p' "$out/patterns.log")
flops=$(sed -n 's/^capture: \([0-9]*\) flops on .*/\1/p' "$out/patterns.log")
seconds=$(($(date +%s) - start))

if [ $simulated -eq 0 ] && [ $failed -eq 0 ] && [ "${total:-0}" -gt 0 ] && [ "${never:-1}" -eq 0 ]; then
  echo "scan-capture: PASS $patterns patterns in $(echo $folders | wc -w) parts, $flops flops captured and shifted out, $changed flop values changed by the captures, $total of $total gates opened ($kinds) ($seconds s)"
  exit 0
fi
[ $simulated -eq 0 ] || results="$results; a simulation exited non-zero"
[ "${total:-0}" -gt 0 ] || results="$results; no gate reported"
[ "${never:-0}" -eq 0 ] || results="$results; $never gates never opened:$unopened"
fail "${results#; } ($kinds)"
