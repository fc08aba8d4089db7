source flow/settings.tcl
source flow/corners.tcl
source flow/modes.tcl
source $::env(ROUTER_HOOKS)
read_db $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# Repair on the extracted routed layout, with the slow corner's maximum wire
# values, then route again. Slew and capacitance are repaired with the margins
# of the earlier stages, since sign-off's extraction reads up to 6% more slew
# than the router's. Hold at the fast corner is repaired to a wider margin
# than before routing, because these wire values read up to 25 ps more hold
# slack than sign-off's minimum ones.
set started [clock seconds]
repair_routed $routed_setup_margin $routed_hold_margin $rc_rules_dir/rules.openrcx.sky130A.max.calibre $slew_margin $cap_margin
puts "eco: repair on extracted wires took [expr {[clock seconds] - $started}] s"

# a second pass with the scan enable free, as in the earlier stages: held at 0,
# its tree carries no transition, and the slew limits there go unseen. Setup
# is left alone here, since with the enable free the shift paths count at the
# functional period; repaired, they took 1,592 resized cells and the
# functional setup slack from +0.38 to -0.22 ns.
set started [clock seconds]
scan_enable_free
repair_routed_limits [get_property [get_clocks core_clk] period] $routed_hold_margin $rc_rules_dir/rules.openrcx.sky130A.max.calibre $slew_margin $cap_margin
function_mode
puts "eco: repair with the scan enable free took [expr {[clock seconds] - $started}] s"

# a grade may even out the routed tree on extracted wires, since the tree
# builder balanced its gated groups on wire estimates
if {$routed_tree_skew > 0} {
    set started [clock seconds]
    even_routed_tree $routed_tree_skew $rc_rules_dir/rules.openrcx.sky130A.max.calibre
    puts "eco: tree evened to [format %.2f $routed_tree_skew] ns in [expr {[clock seconds] - $started}] s"
}

# a last route restores the patches that extraction drops
set started [clock seconds]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $started}] s"
check_antennas

write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
