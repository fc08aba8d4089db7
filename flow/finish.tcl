source flow/settings.tcl
source flow/corners.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# standard-cell area without taps and macros, as the run table counts it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "finish: standard-cell area %.0f um2" $cell_area]

# fill cells in every gap of the rows, then their supplies
filler_placement $fill_masters
global_connect
check_placement

# final layout and netlist, written before extraction drops the router's patches
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $fill_masters $::env(STAGE_DIR)/final.v
write_sdc -map_hpins $::env(STAGE_DIR)/final.sdc

# parasitics by the kit's rules: maximum for the slow corner, minimum for the fast one
foreach corner [list $slow_corner $fast_corner] rules {max min} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(STAGE_DIR)/hpv_top.$corner.spef
    read_spef -corner $corner $::env(STAGE_DIR)/hpv_top.$corner.spef
}

# setup and hold per corner on the extracted wires
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner [list $slow_corner $fast_corner] {
    puts "finish: setup and hold at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scenes $slow_corner -fields {slew cap fanout} -digits 3
report_clock_skew -digits 3
report_design_area
