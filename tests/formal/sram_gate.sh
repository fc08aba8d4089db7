#!/bin/bash
# Each SRAM's clk0 against the clock gate of the stage that owns it, on the
# whole RTL top or on a flat netlist, with the SRAMs reduced to their pins.
#   tests/formal/sram_gate.sh                          prove it on the RTL
#   tests/formal/sram_gate.sh faults                   every broken copy must fail an assertion
#   tests/formal/sram_gate.sh netlist NETLIST          prove it on the netlist
#   tests/formal/sram_gate.sh netlist-faults NETLIST   a gate enabled by another stage's advance must fail
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/sram-gate}
mode=${1:-proof}
netlist=${2:-}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
rm -rf "$out"
mkdir -p "$out"
cd "$root"

python3 scripts/kit_cell_model.py "$cells/verilog/sky130_fd_sc_hd.v" "$out/kit_models.v" sdlclkp_1 sdlclkp_2 sdlclkp_4 > /dev/null || exit 1
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

# $1 work folder, then the RTL files
prove() {
    local work=$1
    shift
    local items=()
    for file in "$@"; do
        items+=("rtl:$file")
    done
    CHECK_BUDGET=${CHECK_BUDGET:-1200} CHECK_CUT="dut.u_band_ctrl.advance" \
        tools/model_check.sh "$work" hpv_sram_gate_proof 4 \
        "lib:$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" model:tests/formal/sram_free.v \
        model:tests/formal/kit_udp_dlatch.v "model:${KIT_MODELS:-$out/kit_models.v}" model:tests/formal/hpv_sram_gate_check.v \
        "${items[@]}" rtl:tests/formal/hpv_sram_gate_proof.sv > "$work.log" 2>&1
}

# the same checker inside the netlist's top, on the nets of the SRAM pins and
# of the stage gates' pins
if [ "$mode" = netlist ] || [ "$mode" = netlist-faults ]; then
    sram_pins() {
        local list=""
        for sram in u_colorant_0.u_err_store.u_sram u_colorant_1.u_err_store.u_sram u_colorant_2.u_err_store.u_sram \
            u_colorant_3.u_err_store.u_sram u_descreen.u_sram_0 u_descreen.u_sram_1 u_descreen.u_sram_2 \
            u_compare.u_sram_0 u_compare.u_sram_1; do
            list+="$sram.u_macro/$1,"
        done
        echo "${list%,}"
    }
    stage_pins() {
        local list=""
        for stage in u_colorant_0 u_colorant_1 u_colorant_2 u_colorant_3 u_descreen u_descreen u_descreen u_compare u_compare; do
            list+="$stage.u_clock_gate.u_cell/$1,"
        done
        echo "${list%,}"
    }
    target=$netlist
    if [ "$mode" = netlist-faults ]; then
        mkdir -p "$out/faults"
        target=$out/faults/other_stage.v
        sed '/u_compare.u_sram_1.u_clock_gate.u_cell  (.GATE(/s/\.GATE([^)]*)/.GATE(\\u_band_ctrl.advance[6] )/' "$netlist" > "$target"
        if cmp -s "$netlist" "$target"; then
            echo "sram-gate-netlist-faults: FAIL the other_stage copy is unchanged"
            exit 1
        fi
    fi
    python3 scripts/attach_checker.py "$target" "$out/checked.v" hpv_sram_gate_check clk=@clk scan_en=@dft_scan_en \
        "macro_clk=$(sram_pins clk0)" "macro_csb=$(sram_pins csb0)" \
        "stage_advance=$(stage_pins GATE)" "stage_clk=$(stage_pins GCLK)" > /dev/null || exit 1
    start=$(date +%s)
    result=0
    CHECK_BUDGET=${CHECK_BUDGET:-1200} CHECK_CUT="$(for copy in 0 1 2 3 4 5 6 7 8 9; do printf "u_band_ctrl.advance?%s? " $copy; done)" CHECK_DROP=sky130_fd_sc_hd__tapvpwrvgnd_1 \
        tools/model_check.sh "$out/proof" hpv_top 4 \
        "lib:$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" model:tests/formal/sram_free.v \
        model:tests/formal/kit_udp_dlatch.v "model:$out/kit_models.v" model:tests/formal/hpv_sram_gate_check.v \
        "net:$out/checked.v" > "$out/proof.log" 2>&1 || result=$?
    if [ "$mode" = netlist ]; then
        [ $result -eq 0 ] && verdict=PASS || verdict=FAIL
        echo "sram-gate-netlist: $verdict on $netlist in $(( $(date +%s) - start )) s, log $out/proof.log"
        [ $result -eq 0 ]
    else
        [ $result -eq 1 ] && verdict=PASS || verdict=FAIL
        echo "sram-gate-netlist-faults: $verdict, the second streak store gated by advance[6] $([ $result -eq 1 ] && echo fails || echo does not fail) in $(( $(date +%s) - start )) s, log $out/proof.log"
        [ $result -eq 1 ]
    fi
    exit
fi

if [ "$mode" != faults ]; then
    start=$(date +%s)
    if prove "$out/proof" "${sources[@]}"; then verdict=PASS; else verdict=FAIL; fi
    echo "sram-gate-proof: $verdict in $(( $(date +%s) - start )) s, log $out/proof.log"
    [ $verdict = PASS ]
    exit
fi

# broken copies: a gate enabled by csb alone, the second streak store gated
# by the descreen's advance copy, and a gate cell without its latch
mkdir -p "$out/faults/enable_csb" "$out/faults/other_stage" "$out/faults/no_latch"
sed 's/wire access = advance & !csb;/wire access = !csb;/' rtl/hpv_sram_512x32.v > "$out/faults/enable_csb/hpv_sram_512x32.v"
sed 's/^\( *\)input \( *\)advance,$/&\n\1input \2sram_advance,/' rtl/hpv_compare.v |
    sed '/hpv_sram_512x32 u_sram_1 (/,/);/s/\.advance (advance),/.advance (sram_advance),/' > "$out/faults/other_stage/hpv_compare.v"
sed 's/^\( *\)\.advance \( *\)(advance\[7\]),$/&\n\1.sram_advance \2(advance[6]),/' rtl/hpv_top.v > "$out/faults/other_stage/hpv_top.v"

sed 's/sky130_fd_sc_hd__udp_dlatch\$P dlatch0 (m0      , SCE_GATE, clkn );/buf dlatch0 (m0, SCE_GATE);/' "$out/kit_models.v" > "$out/faults/no_latch/kit_models.v"
if cmp -s "$out/kit_models.v" "$out/faults/no_latch/kit_models.v"; then
    echo "sram-gate-proof-faults: FAIL the no_latch copy of the gate model is unchanged"
    exit 1
fi

status=0
for fault in enable_csb other_stage no_latch; do
    models=$out/kit_models.v
    [ ! -f "$out/faults/$fault/kit_models.v" ] || models=$out/faults/$fault/kit_models.v
    files=()
    for file in "${sources[@]}"; do
        copy="$out/faults/$fault/$(basename "$file")"
        if [ -f "$copy" ]; then
            if cmp -s "$file" "$copy"; then
                echo "sram-gate-proof-faults: FAIL the $fault copy of $file is unchanged"
                exit 1
            fi
            files+=("$copy")
        else
            files+=("$file")
        fi
    done
    start=$(date +%s)
    result=0
    KIT_MODELS=$models prove "$out/faults/$fault/proof" "${files[@]}" || result=$?
    if [ $result -eq 1 ]; then
        echo "sram-gate-proof-faults: PASS $fault fails in $(( $(date +%s) - start )) s, $(grep -m1 -o 'assertion fails.*' "$out/faults/$fault/proof.log")"
    else
        echo "sram-gate-proof-faults: FAIL $fault did not fail an assertion, log $out/faults/$fault/proof.log"
        status=1
    fi
done
exit $status
