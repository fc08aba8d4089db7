# the router's own options behind neutral names, for the stage scripts under flow/

# a tree that may not trade skew for slack beyond the bound, with a slew aim
# at the register clock pins
proc build_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# per-net layer range, kept by global route, detailed route and repair
proc keep_nets_on_layers {nets layers} {
    if {[llength $nets] == 0} return
    set_net_routing -layers $layers [get_nets $nets]
}

# drop a layer range given before
proc release_nets {nets} {
    if {[llength $nets] == 0} return
    set_net_routing -reset [get_nets $nets]
}

# setup repair confined to the cells of failing paths, for a routed or
# globally routed layout whose other wires should stay
proc repair_failing_setup {} {
    repair_timing -setup -skip_pin_swap -few_cells
}

# repair on extracted wires of the routed layout, routed and extracted again
# until a round gains nothing
proc repair_routed {setup_margin hold_margin rules slew_margin cap_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap} \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# the same for limits and hold alone: the setup aim lies a whole clock period
# below zero, so that no setup repair runs under constraints that are not
# the functional ones
proc repair_routed_limits {period hold_margin rules slew_margin cap_margin} {
    repair_routed_timing -setup_margin [expr {-$period}] -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -repair_args {-skip_pin_swap} \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# the routed tree evened out to a skew limit, each round rerouted, extracted
# and kept only where the worst slack holds
proc even_routed_tree {max_skew rules} {
    repair_clock_tree -max_skew $max_skew -rounds 4 -more_rounds -extract_args [list -ext_model_file $rules]
}

# estimates that foretell extraction by the given rules, and back to the
# plain wire values of the platform
proc estimate_as_extracted {rules} {
    set_extraction_rules_file $rules
    set_estimate_model forecast
}

proc estimate_plain {} {
    set_estimate_model openroad
}

# global route that may end with overflow, as a dict of tracks over the
# adjusted capacity per routing layer, read from the router's final table
proc global_route_overflow {report_file} {
    tee -variable text [list global_route -allow_congestion -verbose -congestion_report_file $report_file]
    set overflow [dict create]
    set final 0
    foreach line [split $text \n] {
        if {[string match *GRT-0096* $line]} { set final 1 }
        if {$final && [regexp {^(\S+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> layer tracks] && $layer ni {li1 Total}} {
            dict set overflow $layer $tracks
        }
    }
    return $overflow
}
