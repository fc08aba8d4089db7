source flow/settings.tcl
source flow/corners.tcl
read_db $::env(STAGE_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# parasitics of flow/extract.tcl, which reads the layout as sign-off does
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(STAGE_DIR)/hpv_top.$corner.spef
}

# setup and hold per corner on the extracted wires
report_worst_slack -max -digits 3
report_tns -max
report_worst_slack -min -digits 3
report_tns -min
foreach corner [list $slow_corner $fast_corner] {
    puts "finish: setup and hold at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scenes $slow_corner -fields {slew cap fanout} -digits 3
report_clock_skew -digits 3
report_design_area
