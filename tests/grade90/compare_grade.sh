#!/bin/sh
# Every bench run of the delivered revision, the rounding runs included, on
# hpv_eco's patched RTL and on hpv_90's RTL with hpv_eco's bench at the
# grade's core period: every output port must agree in every cycle, and each
# run must end with the same verdict on both.
#   tests/grade90/compare_grade.sh          compare every run
#   tests/grade90/compare_grade.sh faults   a hpv_90 copy whose K rounding
#                                           carry takes the wrong product bit
#                                           must be told apart
# ECO_PATCHES and G90_PATCHES default to the lists in eco/eco.mk and
# grade90/grade90.mk, so that a later grade90 patch is compared as well.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-all}
if [ "$mode" = faults ]; then
  out=${OUT:-$root/build/grade90/compare-faults}
else
  out=${OUT:-$root/build/grade90/compare}
fi
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
trace_module=$root/tests/grade90/output_trace.sv

fail() {
  echo "grade-compare: FAIL $*"
  exit 1
}

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $2" "$1"
}

# patch lists as the make rules hold them
patch_list() {
  MAKEFLAGS= MAKELEVEL= make -s -C "$root" --no-print-directory --eval "show-patches: ; @echo \$($1)" show-patches
}
eco_patches=${ECO_PATCHES:-$(patch_list ECO_PATCHES)}
g90_patches=${G90_PATCHES:-$(patch_list G90_PATCHES)}
[ -n "$eco_patches" ] && [ -n "$g90_patches" ] || fail "no patch list for hpv_eco or hpv_90"

# the committed tree with a revision's patches on it
# $1 folder, then the patches
source_tree() {
  tree=$1
  shift
  rm -rf "$tree"
  mkdir -p "$tree"
  git -C "$root" archive HEAD | tar -x -C "$tree"
  for patch in "$@"; do
    case $patch in
      /*) ;;
      *) patch=$root/$patch ;;
    esac
    [ -f "$patch" ] || fail "missing $patch"
    patch -s -p1 --no-backup-if-mismatch -d "$tree" < "$patch" || fail "$patch does not apply in $tree"
  done
}

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.trace "$out/runs.txt"
eco=$out/hpv_eco
g90=$out/hpv_90
# shellcheck disable=SC2086
source_tree "$eco" $eco_patches
# shellcheck disable=SC2086
source_tree "$g90" $g90_patches
echo "hpv_eco: $eco_patches"
echo "hpv_90: $g90_patches"

# planted difference in the K rounding path, which only rounding runs reach
if [ "$mode" = faults ]; then
  sed -i 's/^\( *assign carry = round_all\[slot\] & in_row_product\)\[3\];$/\1[2];/' "$g90/rtl/hpv_ed_lane.v"
  grep -q '^ *assign carry = round_all\[slot\] & in_row_product\[2\];$' "$g90/rtl/hpv_ed_lane.v" ||
    fail "the planted difference was not made"
  echo "planted: the K rounding carry takes in_row_product[2] in hpv_90"
fi

# every output port of both tops must be in the trace
for tree in "$eco" "$g90"; do
  ports=$(awk '$1 == "output" { name = $NF; sub(/[,;]$/, "", name); print name }' "$tree/rtl/hpv_top.v")
  [ -n "$ports" ] || fail "no output ports found in $tree/rtl/hpv_top.v"
  for port in $ports; do
    grep -Eq "bench\.dut\.$port([^a-z0-9_]|$)" "$trace_module" || fail "output $port of $tree is not traced"
  done
done

# the RTL of one tree with hpv_eco's bench
build() {
  name=$1
  tree=$2
  rtl=$(json "$tree/design.json" "print(' '.join('$tree/' + f for f in d['files']))")
  bench=$(json "$eco/design.json" "print(' '.join('$eco/' + f for f in d['bench']['files']))")
  rm -rf "$out/model-$name"
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module output_trace \
    -Mdir "$out/model-$name" -I"$eco/tb" -I"$eco/model" -I"$tree/rtl" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl $bench "$trace_module" \
    > "$out/build-$name.txt" 2>&1 || { tail -30 "$out/build-$name.txt"; exit 1; }
}

build eco "$eco" &
build g90 "$g90" &
wait
[ -x "$out/model-eco/Voutput_trace" ] || fail "hpv_eco's model did not build ($out/build-eco.txt)"
[ -x "$out/model-g90/Voutput_trace" ] || fail "hpv_90's model did not build ($out/build-g90.txt)"

# one run: its trace, and the rest of its output with the verdict
run() {
  program=$1
  stem=$2
  shift 2
  "$program" "$@" +trace < /dev/null > "$stem.out" 2>&1 || true
  grep "^TRACE " "$stem.out" > "$stem.trace" || true
  grep -v "^TRACE \| Reading \| Writing \|^- " "$stem.out" > "$stem.log" || true
  rm -f "$stem.out"
}

# one BENCH PASS and no BENCH FAIL passes, and one BENCH FAIL alone fails
verdict() {
  passes=$(grep -c "^BENCH PASS" "$1" || true)
  fails=$(grep -c "^BENCH FAIL" "$1" || true)
  if [ "$passes$fails" = 10 ]; then
    echo PASS
  elif [ "$passes$fails" = 01 ]; then
    echo FAIL
  else
    echo none
  fi
}

# the first line where two traces part, or where one ends
first_difference() {
  awk -v other="$2" '
    { if ((getline line < other) <= 0) { print "line " NR ": hpv_eco \"" $0 "\", hpv_90 ended"; found = 1; exit }
      if (line != $0) { print "line " NR ": hpv_eco \"" $0 "\", hpv_90 \"" line "\""; found = 1; exit } }
    END { if (!found && (getline line < other) > 0) print "line " NR + 1 ": hpv_eco ended, hpv_90 \"" line "\"" }' "$1"
}

period=$(json "$g90/design.json" "print('%g' % d['clocks'][0]['period_ns'])")
json "$eco/design.json" "print('\n'.join(d['bench']['plusargs']))" > "$out/runs.txt"
[ -n "$period" ] || fail "no core period in $g90/design.json"
[ -s "$out/runs.txt" ] || fail "no bench runs in $eco/design.json"
echo "period: $period ns"

runs=0
both_fail=""
identical=0
differ=0
broken=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  # shellcheck disable=SC2086
  run "$out/model-eco/Voutput_trace" "$out/$name.eco" $args +period_ns=$period &
  # shellcheck disable=SC2086
  run "$out/model-g90/Voutput_trace" "$out/$name.g90" $args +period_ns=$period &
  wait
  runs=$((runs + 1))
  lines=$(wc -l < "$out/$name.eco.trace")
  lines_g90=$(wc -l < "$out/$name.g90.trace")
  verdict_eco=$(verdict "$out/$name.eco.log")
  verdict_g90=$(verdict "$out/$name.g90.log")
  summary="$name: $lines and $lines_g90 trace lines, BENCH $verdict_eco on hpv_eco and $verdict_g90 on hpv_90"
  if [ "$lines" -eq 0 ] || [ "$lines_g90" -eq 0 ] || [ "$verdict_eco" = none ] || [ "$verdict_g90" = none ]; then
    echo "$summary, incomplete (an empty trace or no verdict)"
    broken=$((broken + 1))
  elif cmp -s "$out/$name.eco.trace" "$out/$name.g90.trace" && [ "$verdict_eco" = "$verdict_g90" ]; then
    echo "$summary, identical"
    identical=$((identical + 1))
    [ "$verdict_eco" = PASS ] || both_fail="$both_fail $name"
    rm -f "$out/$name.eco.trace" "$out/$name.g90.trace"
  else
    echo "$summary, differ at $(first_difference "$out/$name.eco.trace" "$out/$name.g90.trace")"
    differ=$((differ + 1))
  fi
done < "$out/runs.txt"

if [ "$mode" = faults ]; then
  if [ "$differ" -gt 0 ] && [ "$broken" -eq 0 ]; then
    echo "grade-compare: PASS the planted difference was told apart in $differ of $runs runs"
  else
    fail "the planted difference was not told apart ($differ of $runs runs differ, $broken incomplete)"
  fi
elif [ "$identical" -eq "$runs" ]; then
  echo "grade-compare: PASS $runs runs identical${both_fail:+, BENCH FAIL on both in$both_fail}"
else
  fail "$identical of $runs runs identical, $differ differ, $broken incomplete"
fi
