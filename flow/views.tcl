source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(FINAL_ODB)

# The model would count the ports' driving cells into every arc, so the
# views are written without them.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(FINISH_DIR)/hpv_top.$corner.spef

set views $::env(STAGE_DIR)
write_timing_model -corner $corner -library_name hpv_top_$corner $views/hpv_top.$corner.lib
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $views/hpv_top.lef
    file copy -force $::env(FINISH_DIR)/final.sdc $views/hpv_top.sdc
    file copy -force $::env(FINISH_DIR)/final.v $views/hpv_top.v
}
file copy -force $::env(FINISH_DIR)/hpv_top.$corner.spef $views/hpv_top.$corner.spef
puts "views: $corner written to $views"
