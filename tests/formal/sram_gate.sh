#!/bin/bash
# Each SRAM's clk0 against the clock gate of the stage that owns it, on the
# whole RTL top with the SRAMs reduced to their pins.
#   tests/formal/sram_gate.sh          prove it
#   tests/formal/sram_gate.sh faults   every broken copy must fail an assertion
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/sram-gate}
mode=${1:-proof}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
rm -rf "$out"
mkdir -p "$out"
cd "$root"

python3 scripts/kit_cell_model.py "$cells/verilog/sky130_fd_sc_hd.v" "$out/kit_models.v" sdlclkp_1 > /dev/null || exit 1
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
