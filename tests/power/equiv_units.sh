#!/bin/sh
# The gated FIFOs of this checkout against those of a release, registers
# paired by name and clock gates read as enables. The released units get the
# scan enable as an unused input, held at 0 on both sides.
#   tests/power/equiv_units.sh          prove each unit
#   tests/power/equiv_units.sh faults   a camera FIFO that writes the entry at the read pointer must fail
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/power/equiv}
release=${RELEASE:-3c842f9}
units=${UNITS:-"cam_in ref_in rec_out"}
mode=${1:-all}

rm -rf "$out"
mkdir -p "$out/release" "$out/candidate"
if [ "$mode" = faults ]; then
  units=cam_in
fi
status=0
for unit in $units; do
  git -C "$root" show "$release:rtl/hpv_$unit.v" |
    sed '0,/^\( *\)input \( *\)rst_n,$/s//&\n\1input \2dft_scan_en,/' > "$out/release/hpv_$unit.v"
  grep -q "dft_scan_en" "$out/release/hpv_$unit.v"
  cp "$root/rtl/hpv_$unit.v" "$out/candidate/hpv_$unit.v"
  if [ "$mode" = faults ]; then
    sed -i 's/port_valid & (wr_ptr ==/port_valid \& (rd_ptr ==/' "$out/candidate/hpv_$unit.v"
    ! cmp -s "$root/rtl/hpv_$unit.v" "$out/candidate/hpv_$unit.v"
  fi
  if UNIT_CLOCK_GATES=as_enables UNIT_CONSTANTS="{dft_scan_en: 0}" EQUIV_BUDGET=${EQUIV_BUDGET:-900} \
    "$root/tools/unit_equiv.sh" "$out/$unit" "hpv_$unit" strict "$out/release/hpv_$unit.v" \
    "$out/candidate/hpv_$unit.v $root/rtl/hpv_clock_gate.v" > "$out/$unit.log" 2>&1; then
    echo "hpv_$unit: EQUIVALENT to $release"
  else
    echo "hpv_$unit: FAIL ($(grep -m1 'Verdict' "$out/$unit.log" || tail -1 "$out/$unit.log"))"
    status=1
  fi
done
exit $status
