#!/bin/bash
# usage: tools/unit_equiv.sh WORK_DIR TOP MODE "GOLDEN_FILES" "CANDIDATE_FILES" [REGISTER]
# Proves the synthesized candidate unit against the golden RTL of the same top.
# MODE is strict (registers paired by name, from any state) or reset (registers
# free, from 2 ticks of rst_n low). REGISTER is removed from the candidate's
# netlist and its output tied to TIE_VALUE (default 0). UNIT_PARAMS (NAME=VALUE words) sets
# parameters of both tops; EQUIV_BUDGET (s, default 1200) bounds the proof. UNIT_CLOCK_GATES=as_enables
# reads library clock gates as enables; UNIT_CONSTANTS ({name: 0}) holds inputs of both.
set -euo pipefail
work=$1
top=$2
mode=$3
golden_files=$4
candidate_files=$5
register=${6:-}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=4

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
lib=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

golden_params=()
params=""
for param in ${UNIT_PARAMS:-}; do
    golden_params+=(-G "$param")
    params="$params -parameter $param"
done
gatesyn ref --top "$top" "${golden_params[@]}" --lib "$lib" --threads $threads \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $golden_files

cat > "$work/unit.sdc" <<SDC
create_clock -name core_clk -period 12.2 [get_ports clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock core_clk [all_outputs]
SDC
cat > "$work/synth.tcl" <<TCL
set_thread_count $threads
read_liberty $lib
read_lef $tech_lef
read_lef $cell_lef
set_dont_use {*__probe* *__lpflow_* *__sdf* *__sedf* *__edf* *__dfbbn* *__dfrtn* *__dlclkp*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top$params $candidate_files
read_sdc $work/unit.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb_1" *]
synthesize -provable -stages $work/in/stages
write_netlist $work/in/synth.v
TCL
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

if [ -n "$register" ]; then
    python3 "$root/scripts/tie_register.py" --value "${TIE_VALUE:-0}" "$register" "$work/in/synth.v" "$work/in/net.v"
else
    mv "$work/in/synth.v" "$work/in/net.v"
fi

if [ "$mode" = reset ]; then
    claim="mode: reset
reset: {rst_n: 0}
reset_cycles: 2"
else
    claim="mode: strict"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
$claim
golden_x: free
coarse_cells: true${UNIT_CLOCK_GATES:+
clock_gates: $UNIT_CLOCK_GATES}${UNIT_CONSTANTS:+
constants: $UNIT_CONSTANTS}
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIV_BUDGET:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
