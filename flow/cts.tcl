source flow/settings.tcl
source flow/corners.tcl
source flow/modes.tcl
source $::env(ROUTER_HOOKS)
read_db $::env(PLACE_ODB)
read_sdc $constraints_dir/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# sinks of each clock before the tree
foreach clock {core_clk fabric_clk} {
    puts "cts: $clock drives [llength [all_registers -clock $clock -edge_triggered]] registers"
}

# Every switching port needs a buffer of its own at sign-off, and repair
# leaves inputs of fanout one on their logic. The buffers are held, since
# setup repair would take them out again. The clock ports get the tree.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk ahb_hclk}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [regexp {__(buf|clkbuf)_} [$master getName]]} continue
    set name port_[string map {[ _ ] _} [$bterm getName]]
    set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name $name]
    incr port_buffers
}
puts "cts: $port_buffers ports given a buffer"

# core_clk and fabric_clk trees
set started [clock seconds]
build_clock_tree $clock_max_skew $clock_max_slew -root_buf $clock_root_buffer -buf_list $clock_buffers
puts "cts: tree took [expr {[clock seconds] - $started}] s"

# A grade may name clock gates whose output net to the tree's root is long:
# each gets one clock buffer halfway along it (clock_gate_midpoint_buffers).
if {[info exists clock_gate_midpoint_buffers]} {
    foreach name $clock_gate_midpoint_buffers {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} { puts "cts: no clock gate $name"; exit 1 }
        set net [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} { puts "cts: $name drives [llength $loads] pins, not one tree root"; exit 1 }
        set a [$gate getBBox]
        set b [[[lindex $loads 0] getInst] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4.0 / $dbu}]
        set y [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4.0 / $dbu}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [$net getName] -location [list $x $y] -buffer_name gate_mid -net_name gate_mid
        puts [format "cts: %s's output buffered at (%.1f, %.1f) um" $name $x $y]
    }
}

# a clock of a few registers can be left without a tree, so its port then
# gets one buffer that drives them all
foreach port {clk ahb_hclk} {
    set net [[$block findBTerm $port] getNet]
    set loads [llength [$net getITerms]]
    if {$loads > 1} {
        insert_buffer -buffer_cell $fabric_clock_buffer -net [$net getName] -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port drove $loads pins directly, now through one buffer"
    }
}

# port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
function_mode

estimate_parasitics -placement

# arrival at the registers and at each SRAM clock pin, per clock and corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

proc report_insertion {stage} {
    foreach corner [list $::slow_corner $::fast_corner] {
        report_clock_latency -corner $corner -digits 3
        foreach clock {core_clk fabric_clk} {
            puts [format "%s: %s %s mean register arrival %.3f ns" $stage $clock $corner [mean_clock_arrival $clock $corner]]
        }
        foreach pin [get_pins *u_macro/clk0] {
            puts [format "%s: %s %s arrival %.3f ns" $stage [get_full_name $pin] $corner [pin_arrival $pin $corner]]
        }
    }
    report_clock_skew -digits 3
}
report_insertion cts

# slew and load limits with a margin for the wires to come, setup at the
# slow corner keeping logic and pin order, then hold
set started [clock seconds]
scan_enable_free
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
function_mode
repair_timing -setup -skip_pin_swap
scan_enable_free
repair_timing -hold -hold_margin $hold_margin
function_mode

detailed_placement
check_placement
puts "cts: repair and detailed placement took [expr {[clock seconds] - $started}] s"

# setup at the slow corner, hold at both
estimate_parasitics -placement
report_insertion cts
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner [list $slow_corner $fast_corner] {
    puts "cts: setup and hold at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_design_area

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
