#!/bin/bash
# usage: tools/lane_equiv.sh equiv [NAME]    prove rtl/hpv_ed_lane.v against the golden lane
#        tools/lane_equiv.sh timing [NAME]   synthesize the colorant at ss_100C_1v60 and time the loop
# NAME names the run folder under build/ed/ (default: the mode); LANE_SOURCE replaces
# rtl/hpv_ed_lane.v as the candidate; PERIOD (ns, default 12.2) sets the clock of a timing build;
# LANE_PARAMS (NAME=VALUE words, e.g. IN_ROW_CARRY=1) sets parameters of the synthesized top.
# GOLDEN_PARAMS does the same for the golden lane (e.g. ROUNDING=1).
# The proof starts from the reset (EQUIV_MODE=replace starts from any power-up): the recoded
# weight registers can power up in states that no golden table matches.
set -euo pipefail

mode=${1:-equiv}
name=${2:-$mode}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=4

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
lib=$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
tech_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
cell_lef=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
sram_lef=$macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$root/build")/ed/$name
rm -rf "$work"
mkdir -p "$work/in"

synthesize() {
    local top=$1
    local options=$2
    shift 2
    local params=""
    for param in ${LANE_PARAMS:-}; do
        params="$params -parameter $param"
    done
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
read_rtl -top $top$params $*
read_sdc $work/unit.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb_1" *]
synthesize$options -stages $work/in/stages
report_results
write_netlist $work/in/net.v
report_design_area > $work/area.txt
TCL
    gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1
}

if [ "$mode" = equiv ]; then
    cat > "$work/unit.sdc" <<SDC
create_clock -name core_clk -period 12.2 [get_ports clk]
set_clock_uncertainty 0.35 [get_clocks core_clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock core_clk [all_outputs]
set_case_analysis rising [get_pins -hierarchical *u_spare_tie.u_cell/LO]
SDC
    golden_params=()
    for param in ${GOLDEN_PARAMS:-}; do
        golden_params+=(-G "$param")
    done
    gatesyn ref --top hpv_ed_lane_golden "${golden_params[@]}" --lib "$lib" --threads $threads \
        --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$root/rtl/hpv_ed_lane_golden.v"
    # the proof needs the build without the rewrites that are hardest to prove
    synthesize hpv_ed_lane " -provable" "$root/rtl/hpv_spare_tie.v" "${LANE_SOURCE:-$root/rtl/hpv_ed_lane.v}"

    cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hpv_ed_lane_golden'
verilog_design2_top: 'hpv_ed_lane'
liberty_files: ['$lib']
mode: ${EQUIV_MODE:-reset}
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
    cd "$work"
    eqcheck --config job.yaml
    exit $?
fi

# unit timing: the colorant alone, ports two nanoseconds from their registers
cat > "$work/unit.sdc" <<SDC
create_clock -name core_clk -period ${PERIOD:-12.2} [get_ports clk]
set_clock_uncertainty 0.35 [get_clocks core_clk]
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis rising [get_pins -hierarchical *u_spare_tie.u_cell/LO]
SDC
synthesize hpv_ed_colorant "" \
    "$root/rtl/hpv_clock_gate.v" "$root/rtl/hpv_sram_512x32.v" "$root/rtl/hpv_err_store.v" \
    "$root/rtl/hpv_spare_tie.v" "$root/rtl/hpv_ed_lane.v" "$root/rtl/hpv_ed_colorant.v"

cat > "$work/sta.tcl" <<TCL
read_liberty $lib
read_liberty $sram_lib
read_verilog $work/in/net.v
link_design hpv_ed_colorant
read_sdc $work/unit.sdc
set loop [get_cells -hierarchical *u_lane*error_q*]
report_checks -from \$loop -to \$loop -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -from \$loop -to \$loop -path_delay max -group_path_count 16 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_tns
report_wns
TCL
sta -no_init -exit "$work/sta.tcl" > "$work/sta.log" 2>&1
grep -E "slack|wns|tns" "$work/sta.log" | head -40
