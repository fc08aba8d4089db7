# The reset trees are kept as the placement repair leaves them. Later setup
# and slew repairs rebuffered the core tree to 41 buffers deep, since its pins
# are timed as data. Each tree is sized here for its own slew and load, with
# the margins of the later stages, and then held.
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
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {[worst_load_slew $net] <= $aim} return
    set own [lsearch $sizes [[$inst getMaster] getName]]
    foreach master [lrange $sizes [expr {max($own, 0)}] end] {
        $inst swapMaster [$db findMaster $master]
        if {[worst_load_slew $net] <= $aim} break
    }
}

set slew_aim [expr {0.5 * (100 - $slew_margin) / 100.0}]
set buffer_sizes [lmap size {2 4 6 8 12 16} { string cat sky130_fd_sc_hd__buf_ $size }]
set mux_sizes [lmap size {1 2 4 8} { string cat sky130_fd_sc_hd__mux2_ $size }]
estimate_parasitics -placement
foreach domain {core fabric} {
    set stage2 [$block findInst "u_${domain}_reset.stage2\$_DFF_PN0_"]
    set mux ""
    foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
        if {[string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} { set mux [$iterm getInst] }
    }
    if {$mux eq ""} { error "reset tree: no bypass mux after u_${domain}_reset" }
    set root [[$mux findITerm X] getNet]
    set cells [lsort -integer -decreasing -index 1 [reset_tree $root 1]]

    # leaves first, so that each driver is sized for the loads' own sizes
    foreach item $cells { size_for_slew [lindex $item 0] $buffer_sizes $slew_aim }
    size_for_slew $mux $mux_sizes $slew_aim

    set nets [list $root]
    foreach item $cells {
        set inst [lindex $item 0]
        set_dont_touch [get_cells [$inst getName]]
        lappend nets [[$inst findITerm X] getNet]
    }
    set worst 0.0
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
        set worst [expr {max($worst, [worst_load_slew $net])}]
    }
    set depth [expr {[llength $cells] ? [lindex $cells 0 1] : 0}]
    puts [format "place: %s reset tree held, %d buffers, %d deep, worst slew %.3f ns against %.3f" $domain [llength $cells] $depth $worst $slew_aim]
}
