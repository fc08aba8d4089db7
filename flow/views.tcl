source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(FINAL_ODB)
set views $::env(STAGE_DIR)
set finish $::env(FINISH_DIR)

# the typical corner's parasitics are extracted here with the kit's nominal
# rules unless the finish stage wrote them too, as it does the slow and fast
# ones
set spef $views/hpv_top.$corner.spef
if {$corner eq $typical_corner && ![file exists $finish/hpv_top.$corner.spef]} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
    write_spef $spef
} else {
    file copy -force $finish/hpv_top.$corner.spef $spef
}

# The model would count the ports' driving cells into every arc, so the
# views are written without them.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)/func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

write_timing_model -corner $corner -library_name hpv_top_$corner $views/hpv_top.$corner.lib
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $views/hpv_top.lef
    file copy -force $finish/final.v $views/hpv_top.v
}
puts "views: $corner written to $views"
