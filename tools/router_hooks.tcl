# the router's own options behind neutral names, for the stage scripts under flow/

# a tree that may not trade skew for slack beyond the bound
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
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
