#!/bin/bash
# usage: eco/base_rule.sh WORK_DIR BASE_NETLIST ECO_NETLIST [RND_VALUE]
# The base rule on the routed netlists, with RND tied to RND_VALUE (0 by
# default) in a copy of the ECO's, in three steps:
#   1, 2  each netlist keeps the K lanes' in-row codes and the staged K
#         code at 16 or below, from the core reset on (model checker)
#   3     copies of both with the K lanes' codes read through a clamp to
#         16 are equal from the reset (equivalence checker)
# By steps 1 and 2 the clamp never changes a code in a run from the reset,
# so each copy runs exactly as its netlist, and step 3 carries over.
set -uo pipefail
work=$(realpath -m "$1")
base=$2
eco=$3
rnd=${4:-0}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
rm -rf "$work"
mkdir -p "$work"
cd "$root"

python3 scripts/tie_register.py --value "$rnd" u_regs.weight_round "$eco" "$work/eco_rnd.v" || exit 2
python3 scripts/kit_cell_model.py "$cells/verilog/sky130_fd_sc_hd.v" "$work/kit_models.v" sdlclkp_1 sdlclkp_2 sdlclkp_4 || exit 2

# K code registers, most significant bit first
bits() {
    for bit in 4 3 2 1 0; do printf '%s[%s],' "$1" "$bit"; done
}
active=""
for lane in 3 2 1 0; do
    active+=$(bits "u_colorant_3.gen_four_rows.gen_lane[$lane].u_lane.gen_slot[0].weight_active")
done
staged=$(bits "u_regs.g_ink[3].weight_q")

status=0
for side in base eco; do
    netlist=$base
    [ $side = base ] || netlist=$work/eco_rnd.v
    start=$(date +%s)
    python3 scripts/attach_checker.py "$netlist" "$work/${side}_bound.v" hpv_code_bound_check \
        rst_n=@rst_n scan_en=@dft_scan_en "staged=${staged%,}" "active=${active%,}" > /dev/null || exit 2
    result=0
    CHECK_DROP=sky130_fd_sc_hd__tapvpwrvgnd_1 CHECK_BUDGET=${BOUND_BUDGET:-1200} tools/model_check.sh "$work/${side}_bound" hpv_top 3 \
        "lib:$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" model:tests/formal/sram_free.v \
        model:tests/formal/kit_udp_dlatch.v "model:$work/kit_models.v" model:eco/code_bound_check.v \
        "net:$work/${side}_bound.v" > "$work/${side}_bound.log" 2>&1 || result=$?
    case $result in
        0) verdict=PASS ;;
        1) verdict="FAIL, a code above 16" ;;
        *) verdict="FAIL, no answer" ;;
    esac
    echo "base rule: code bound in the $side netlist: $verdict in $(( $(date +%s) - start )) s, log $work/${side}_bound.log"
    [ $result -eq 0 ] || status=1
done

python3 scripts/clamp_codes.py "$base" "$work/base_clamped.v" > /dev/null || exit 2
python3 scripts/clamp_codes.py "$work/eco_rnd.v" "$work/eco_clamped.v" > /dev/null || exit 2
start=$(date +%s)
result=0
EQUIV_THREADS=4 EQUIV_BUDGET=${EQUIV_BUDGET:-1200} tools/netlist_equiv.sh "$work/equiv" \
    "$work/base_clamped.v" "$work/eco_clamped.v" > "$work/clamped_equiv.log" 2>&1 || result=$?
case $result in
    0) verdict=PASS ;;
    1) verdict="FAIL, the copies differ" ;;
    *) verdict="FAIL, no answer (exit $result)" ;;
esac
echo "base rule: clamped copies equal from the reset: $verdict in $(( $(date +%s) - start )) s, log $work/clamped_equiv.log"
[ $result -eq 0 ] || status=1
exit $status
