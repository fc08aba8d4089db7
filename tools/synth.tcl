lassign $argv out_dir top file_list

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set_thread_count 8

# slow corner, SRAM view last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# scan flops and enable flops are barred so that every register maps to a
# plain flop whose scan twin the layout swaps in by name.
set_dont_use {*__probe* *__lpflow_* *__sdf* *__sedf* *__edf* *__dfbbn* *__dfrtn* *__dlclkp*}

# a level's own settings, when named (SYNTH_SETTINGS): further cells barred
set extra_dont_use {}
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} { source $::env(SYNTH_SETTINGS) }
if {[llength $extra_dont_use] > 0} { set_dont_use $extra_dont_use }

# registers as written, for the equivalence proof and the sign-off RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
read_rtl -top $top {*}$files

set constraints constraints
if {[info exists ::env(HPV_CONSTRAINTS)] && $::env(HPV_CONSTRAINTS) ne ""} { set constraints $::env(HPV_CONSTRAINTS) }
read_sdc -read_dir /opt/signoff $constraints/func.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]

# the spare tie cells stay, with the logic they feed, for the late change
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__conb_1" *]

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
