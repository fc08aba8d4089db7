source flow/settings.tcl
set corners [list $slow_corner]
source flow/corners.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
set mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_CONSTRAINTS)/$mode.sdc
write_sdc -map_hpins $::env(STAGE_DIR)/hpv_top.$mode.sdc
puts "views: $mode constraints written to $::env(STAGE_DIR)"
