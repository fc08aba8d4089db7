source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOORPLAN_ODB)
read_sdc $constraints_dir/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

set started [clock seconds]
global_placement -timing_driven -density $place_density
puts "place: global placement took [expr {[clock seconds] - $started}] s"

# Each SRAM's clock gate goes just outside its macro, level with the clock
# pin, so that the gated branch is no longer than a register leaf.
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pin [$macro findITerm clk0]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match *u_clock_gate* [$gate getName]]} {
        puts "place: [$macro getName] clk0 is not driven by its clock gate"
        exit 1
    }
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round($sram_gate_gap * $dbu)}]
    set edges [dict create \
        left [expr {$x - [$macro_box xMin]}] right [expr {[$macro_box xMax] - $x}] \
        bottom [expr {$y - [$macro_box yMin]}] top [expr {[$macro_box yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    switch $edge {
        left { set x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}] }
        right { set x [expr {[$macro_box xMax] + $gap}] }
        bottom { set y [expr {[$macro_box yMin] - $gap - [[$gate getMaster] getHeight]}] }
        top { set y [expr {[$macro_box yMax] + $gap}] }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "place: %s beside %s's %s edge at (%.1f, %.1f) um" [$gate getName] [$macro getName] $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

source flow/scan_stitch.tcl
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    write_db $::env(STAGE_DIR)/global.odb
    write_def $::env(STAGE_DIR)/global.def
    write_verilog $::env(STAGE_DIR)/global.v
    exit
}

# buffer trees for scan enable and high-fanout nets, then legal sites
set started [clock seconds]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# reset trees sized on estimates that foretell extraction and held: on the
# plain ones the core tree's worst slew read 0.39 ns at placement and 0.54 ns
# once routed
source $::env(ROUTER_HOOKS)
source flow/reset_hold.tcl
estimate_as_extracted $rc_rules_dir/rules.openrcx.sky130A.max.calibre
estimate_parasitics -placement
hold_reset_trees place
estimate_plain
global_connect
detailed_placement

# setup repair sizes only the cells of failing paths and keeps logic and pin
# order, so that the placed netlist stays quick to prove against the RTL.
repair_timing -setup -few_cells -skip_pin_swap
detailed_placement
check_placement
puts "place: repair and detailed placement took [expr {[clock seconds] - $started}] s"

# setup at the slow corner in func, scan flops and clock gates in place
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} -digits 3
report_design_area

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v
