#!/bin/sh
# The bal_lim run at core periods of 11.1, 12.2 and 16 ns on each level's RTL and, with "netlists", on each level's
# routed netlist too: every run must pass and print all its placements. With "faults", the RTL with the bench's
# switched faults of the band-done interrupt enable and the request edge must fail at every period.
#   tests/grade90/bal_lim_periods.sh [rtl|netlists|faults]     OUT=DIR, PERIODS="..." override
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-rtl}
out=${OUT:-$root/build/grade90/bal-lim-periods}
periods=${PERIODS:-11.1 12.2 16}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
placed="placements: edges 11111111111 before BAND_DONE, 111 around the balance check, BAL_LIM commits from fifths 11111"
mkdir -p "$out"

# the bench and its model from a level's sources, with the RTL files or a netlist
build() {
  name=$1
  design=$2
  shift 2
  bench=$(python3 -c "import json, sys; print(' '.join('$root/' + f for f in json.load(open(sys.argv[1]))['bench']['files']))" "$design")
  includes=$(for f in $bench "$@"; do dirname "$f"; done | sort -u | sed 's/^/-I/')
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module hpv_tb -Mdir "$out/$name/obj" $includes \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$@" $bench > "$out/$name/build.log" 2>&1
}

# one run; prints its verdict and placements, and fails unless it passed with every placement
run() {
  name=$1
  period=$2
  shift 2
  log=$out/$name/bal_lim.$period$(echo "$*" | tr -c 'a-z_\n' '_').log
  (cd "$root" && timeout 1800 "$out/$name/obj/Vhpv_tb" +verilator+seed+1 +verilator+rand+reset+2 +test=bal_lim +seed=12 \
    +period_ns="$period" "$@" < /dev/null > "$log" 2>&1)
  verdict=$(grep -a -o "^BENCH PASS\|^BENCH FAIL" "$log" | tail -1)
  echo "$name at $period ns $*: ${verdict:-no verdict}; $(grep -a -m1 '^placements:' "$log" | sed 's/^placements: //')$(grep -a -m1 '^ERROR' "$log")"
  [ "$verdict" = "BENCH PASS" ] && grep -aq "^$placed" "$log"
}

level_design() {
  if [ "$1" = hpv ]; then echo "$root/design.json"; else echo "$root/build/$1/source/design.json"; fi
}
# hpv_90's routed netlist is the metal-only change's, made on hpv_90_fix's
level_netlist() {
  if [ "$1" = hpv_90 ]; then echo "$root/build/hpv_90_spare/finish/final.v"; else echo "$root/build/$1/finish/final.v"; fi
}
level_rtl() {
  python3 -c "import json, sys; print(' '.join('$root/' + f for f in json.load(open(sys.argv[1]))['files']))" "$(level_design "$1")"
}

status=0
case $mode in
  rtl|netlists)
    for level in hpv hpv_fix hpv_eco hpv_90 hpv_90_fix; do
      [ -f "$(level_design $level)" ] || { echo "bal-lim-periods: FAIL $level has no sources, $(level_design $level)"; status=1; continue; }
      # shellcheck disable=SC2046
      build "$level-rtl" "$(level_design $level)" $(level_rtl $level) ||
        { echo "bal-lim-periods: FAIL the bench did not build on $level's RTL"; status=1; continue; }
      for period in $periods; do run "$level-rtl" "$period" || status=1; done
      [ "$mode" = netlists ] || continue
      netlist=$(level_netlist $level)
      [ -f "$netlist" ] || { echo "bal-lim-periods: FAIL $level has no routed netlist"; status=1; continue; }
      build "$level-netlist" "$(level_design $level)" "$netlist" ||
        { echo "bal-lim-periods: FAIL the bench did not build on $level's netlist"; status=1; continue; }
      for period in $periods; do run "$level-netlist" "$period" || status=1; done
    done
    ;;
  faults)
    python3 "$root/tests/bench/faults.py" "$out/faulty" > "$out/faulty.txt" || exit 1
    # shellcheck disable=SC2046
    build faulty-bench "$root/design.json" $(python3 -c "import json, sys; print(' '.join('$out/faulty/' + f for f in json.load(open(sys.argv[1]))['files']))" "$root/design.json") ||
      { echo "bal-lim-periods: FAIL the bench did not build on the faulty RTL"; exit 1; }
    for fault in irq_en_band_done req_low_seen; do
      grep -q "^$fault test=bal_lim" "$out/faulty.txt" || { echo "bal-lim-periods: FAIL $fault is not a bal_lim fault"; status=1; continue; }
      for period in $periods; do
        run faulty-bench "$period" +fault=$fault
        [ "$verdict" = "BENCH FAIL" ] || { echo "bal-lim-periods: FAIL bal_lim did not fail with $fault"; status=1; }
      done
    done
    ;;
  *)
    echo "usage: $0 [rtl|netlists|faults]"
    exit 2
    ;;
esac
if [ $status -eq 0 ]; then echo "bal-lim-periods: PASS $mode at $periods ns"; else echo "bal-lim-periods: FAIL $mode"; fi
exit $status
