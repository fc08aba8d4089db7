# The reset trees are kept as the placement repair leaves them. Later setup
# and slew repairs rebuffered the core tree to 41 buffers deep, since its pins
# are timed as data. Each tree is sized for its own slew and load, with the
# margins of the later stages, and then held. The route stage sizes it again
# on the global routes, since no repair after that may.
proc reset_tree {net level} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|bufbuf|clkbuf)_} [[$inst getMaster] getName]]} continue
        lappend cells [list $inst $level]
        lappend cells {*}[reset_tree [[$inst findITerm X] getNet] [expr {$level + 1}]]
    }
    return $cells
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# the smallest of the sizes, upwards from the cell's own, whose output net
# meets the slew aim; the largest if none does
proc size_for_slew {inst sizes aim} {
    set db [ord::get_db]
    set net [output_net $inst]
    if {[worst_load_slew $net] <= $aim} return
    set own [lsearch $sizes [[$inst getMaster] getName]]
    foreach master [lrange $sizes [expr {max($own, 0)}] end] {
        $inst swapMaster [$db findMaster $master]
        if {[worst_load_slew $net] <= $aim} break
    }
}

# the bypass mux after a synchroniser, through the buffers that repairs add
proc bypass_mux {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__mux2_* $master]} { return $inst }
        if {[regexp {__(buf|bufbuf|clkbuf|dlygate)} $master]} {
            set mux [bypass_mux [output_net $inst]]
            if {$mux ne ""} { return $mux }
        }
    }
    return ""
}

# the bypass mux behind each domain's synchroniser and the tree's buffers
# below it, leaves first
proc reset_trees {} {
    set trees {}
    foreach domain {core fabric} {
        set stage2 [$::block findInst "u_${domain}_reset.stage2\$_DFF_PN0_"]
        set mux [bypass_mux [[$stage2 findITerm Q] getNet]]
        if {$mux eq ""} { error "reset tree: no bypass mux after u_${domain}_reset" }
        dict set trees $domain [list $mux [lsort -integer -decreasing -index 1 [reset_tree [output_net $mux] 1]]]
    }
    return $trees
}

set buffer_sizes [lmap size {2 4 6 8 12 16} { string cat sky130_fd_sc_hd__buf_ $size }]
set mux_sizes [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__mux2_ $size }]
set slew_aim [expr {0.5 * (100 - $slew_margin) / 100.0}]

proc hold_reset_trees {stage} {
    dict for {domain tree} [reset_trees] {
        lassign $tree mux cells
        foreach item $cells { size_for_slew [lindex $item 0] $::buffer_sizes $::slew_aim }
        size_for_slew $mux $::mux_sizes $::slew_aim
        set nets [list [output_net $mux]]
        foreach item $cells {
            set inst [lindex $item 0]
            set_dont_touch [get_cells [$inst getName]]
            lappend nets [output_net $inst]
        }
        set worst 0.0
        foreach net $nets {
            set_dont_touch [get_nets [$net getName]]
            set worst [expr {max($worst, [worst_load_slew $net])}]
        }
        set depth [expr {[llength $cells] ? [lindex $cells 0 1] : 0}]
        puts [format "%s: %s reset tree held, %d buffers, %d deep, worst slew %.3f ns against %.3f" $stage $domain [llength $cells] $depth $worst $::slew_aim]
    }
}

# held cells sized up again where their nets now break the aim
proc resize_reset_trees {stage} {
    set resized 0
    dict for {domain tree} [reset_trees] {
        lassign $tree mux cells
        foreach item [concat $cells [list [list $mux 0]]] {
            set inst [lindex $item 0]
            set sizes [expr {$inst eq $mux ? $::mux_sizes : $::buffer_sizes}]
            set master [[$inst getMaster] getName]
            if {[worst_load_slew [output_net $inst]] <= $::slew_aim} continue
            if {$inst eq $mux} {
                size_for_slew $inst $sizes $::slew_aim
            } else {
                unset_dont_touch [get_cells [$inst getName]]
                size_for_slew $inst $sizes $::slew_aim
                set_dont_touch [get_cells [$inst getName]]
            }
            if {[[$inst getMaster] getName] ne $master} { incr resized }
        }
    }
    puts "$stage: $resized held reset tree cells sized up"
}
