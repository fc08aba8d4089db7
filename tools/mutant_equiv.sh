#!/bin/bash
# usage: tools/mutant_equiv.sh WORK_DIR TOP "GOLDEN_FILES" "CANDIDATE_FILES"
# Proves the synthesized candidate (a mutated copy of the RTL) against the
# golden RTL of the same top from the reset: registers start free, every
# reset is held low for two ticks, and a register that no reset sets keeps
# any power-up value. MUTANT_CLOCKS and MUTANT_RESETS name the ports (default
# clk and rst_n), MUTANT_CONSTANTS inputs held at 0, MUTANT_PARAMS (NAME=VALUE
# words) parameters of both tops, MUTANT_BUDGET (s, default 300) bounds the
# proof. Exit 0 only when the checker says equivalent.
set -euo pipefail
work=$1
top=$2
golden_files=$3
candidate_files=$4
clocks=${MUTANT_CLOCKS:-clk}
resets=${MUTANT_RESETS:-rst_n}
constants=${MUTANT_CONSTANTS:-}
golden_params=()
params=""
for param in ${MUTANT_PARAMS:-}; do
    golden_params+=(-G "$param")
    params="$params -parameter $param"
done
threads=4

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
lib=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
sram_lef=$macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# the golden reference is shared by every job on the same sources
key=$( (cat $golden_files; echo "${MUTANT_PARAMS:-}") | sha256sum | cut -c1-16)
cache=$(dirname "$work")/golden/$top-$key
if [ ! -s "$cache/ref.v" ]; then
    mkdir -p "$cache"
    gatesyn ref --top "$top" "${golden_params[@]}" --lib "$lib" --lib "$sram_lib" --threads $threads \
        --findings "$cache/findings.txt" -o "$cache/ref.v.new" $golden_files > "$cache/ref.log" 2>&1
    mv "$cache/ref.v.new.boxes" "$cache/ref.v.boxes"
    mv "$cache/ref.v.new" "$cache/ref.v"
fi
cp "$cache/ref.v" "$cache/ref.v.boxes" "$cache/findings.txt" "$work/in/"

# candidate
{
    for clock in $clocks; do
        period=12.2
        [ "$clock" = ahb_hclk ] && period=20.0
        echo "create_clock -name $clock -period $period [get_ports $clock]"
    done
} > "$work/unit.sdc"
cat > "$work/synth.tcl" <<TCL
set_thread_count $threads
read_liberty $lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use {*__probe* *__lpflow_* *__sdf* *__sedf* *__edf* *__dfbbn* *__dfrtn* *__dlclkp*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top$params $candidate_files
read_sdc $work/unit.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb_1" *]
synthesize -provable -stages $work/in/stages
write_netlist $work/in/net.v
TCL
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

list() { printf "'%s', " "$@" | sed 's/, $//'; }
map() { printf '%s: 0, ' "$@" | sed 's/, $//'; }
held=""
unset_line=""
if [ "${MUTANT_MODE:-replace}" = reset ]; then
    unset_line="unset_registers: fixed"
fi
if [ -n "$constants" ]; then
    held="constants: {$(map $constants)}"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib', '$sram_lib']
mode: ${MUTANT_MODE:-replace}
reset: {$(map $resets)}
reset_cycles: 2
${unset_line}
golden_x: free
coarse_cells: true
clock: [$(list $clocks)]
$held
clock_gates: as_enables
hints: ['in/stages']
threads: $threads
budget_wall_s: ${MUTANT_BUDGET:-300}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
