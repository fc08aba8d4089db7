#!/bin/sh
# The frozen RTL and the counter-patched RTL, proved equal from the reset at
# every output, with the read data of DEFECT_COUNT and STREAK_COUNT set aside
# in both: the read mux returns 0 for those two addresses in each copy.
#   tests/eco/counts_equiv.sh          the proof
#   tests/eco/counts_equiv.sh faults   the patched copy's DEFECT_COUNT reads 1
#                                      in place of 0, which must be shown to differ
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/eco/counts-equiv}
mode=${1:-all}
patch=$root/eco/counts.patch
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")

rm -rf "$out/frozen" "$out/patched"
mkdir -p "$out/frozen" "$out/patched"
(cd "$root" && cp --parents $rtl "$out/frozen/" && cp --parents $rtl "$out/patched/")
patch -s -p1 -d "$out/patched" < "$patch" || { echo "counts-equiv: FAIL the patch does not apply"; exit 1; }

# the two counters' read data set aside
for tree in frozen patched; do
  sed -i -e "s/^\( *6'd9: *top_data = \)defect_count;/\132'd0;/" -e "s/^\( *6'd10: *top_data = \)streak_count;/\132'd0;/" \
    "$out/$tree/rtl/hpv_regs.v"
  [ "$(grep -c "6'd1\?[09]: *top_data = 32'd0;" "$out/$tree/rtl/hpv_regs.v")" -eq 2 ] || { echo "counts-equiv: FAIL the read data was not set aside in $tree"; exit 1; }
done
if [ "$mode" = faults ]; then
  sed -i "s/^\( *6'd9: *top_data = \)32'd0;/\132'd1;/" "$out/patched/rtl/hpv_regs.v"
  grep -q "6'd9: *top_data = 32'd1;" "$out/patched/rtl/hpv_regs.v" || { echo "counts-equiv: FAIL the fault was not made"; exit 1; }
fi

golden=$(for file in $rtl; do printf '%s ' "$out/frozen/$file"; done)
candidate=$(for file in $rtl; do printf '%s ' "$out/patched/$file"; done)
start=$(date +%s)
MUTANT_CLOCKS="clk ahb_hclk" MUTANT_RESETS="rst_n ahb_hresetn" MUTANT_CONSTANTS="dft_scan_en dft_test_mode" \
  MUTANT_BUDGET=${COUNTS_BUDGET:-1200} "$root/tools/mutant_equiv.sh" "$out/proof-$mode" hpv_top "$golden" "$candidate" > "$out/proof-$mode.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
case $status in
  0) verdict="equal" ;;
  1) verdict="different" ;;
  2) verdict="undecided" ;;
  *) verdict="no answer (exit $status)" ;;
esac
echo "counts-equiv $mode: $verdict in $seconds s, log $out/proof-$mode.log"
if [ "$mode" = all ]; then
  [ $status -eq 0 ]
else
  [ $status -eq 1 ]
fi
