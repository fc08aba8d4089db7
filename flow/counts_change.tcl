source flow/settings.tcl
source flow/corners.tcl
source flow/modes.tcl
source $::env(ROUTER_HOOKS)
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
    puts "late: FAIL $message"
    exit 1
}

# objects by name without the netlist's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc glob_quote {text} {
    return [string map {[ \\[ ] \\] * \\* ? \\? \\ \\\\} $text]
}

# a register by its RTL name: the synthesized instance is NAME or NAME$suffix
proc register {name} {
    set found {}
    if {[dict exists $::by_name $name]} { lappend found [dict get $::by_name $name] }
    foreach key [dict keys $::by_name "[glob_quote $name]\$*"] { lappend found [dict get $::by_name $key] }
    if {[llength $found] != 1} { fail "register $name matches [llength $found] instances" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName] has no net on $pin" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# 1 for a buffer, -1 for an inverter, 0 for any other cell
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} { return 1 }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} { return -1 }
    return 0
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# the leaf loads behind a net's buffers and inverters, each with its polarity
proc leaves {net {polarity 1}} {
    set found {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set kind [repeater $inst]
        set output [repeater_output $inst]
        if {$kind != 0 && $output ne "NULL"} {
            lappend found {*}[leaves $output [expr {$polarity * $kind}]]
        } else {
            lappend found [list $iterm $polarity]
        }
    }
    return $found
}

# registers and macro pins that a load pin reaches through logic
proc endpoints {iterm} {
    set seen [dict create]
    set reached [dict create]
    set queue [list $iterm]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set inst [$current getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            dict set reached "[string map {\\ {}} [$inst getName]]/[[$current getMTerm] getName]" 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            if {[dict size $seen] > 50000} { fail "the cone of [[$iterm getInst] getName] has no end" }
            lappend queue {*}[loads_of $net]
        }
    }
    return [dict keys $reached]
}

# every net whose pins change loses its wires, and every new cell is placed
set changed_nets [dict create]
set late_nets [dict create]
set new_insts {}

proc touch {net} {
    if {$net eq "NULL"} return
    dict set ::changed_nets [$net getName] $net
    dict set ::late_nets [$net getName] 1
}

# The base holds some nets and cells under dont_touch (the reset trees), which
# also refuses a new connection: the hold is lifted for the edit alone.
proc edit_pin {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    if {$net ne ""} { $iterm connect $net }
    foreach object $held { $object setDoNotTouch 1 }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    edit_pin $iterm $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { fail "net $name exists already" }
    touch $net
    return $net
}

# a new cell, its pins given as {PIN net ...}, placed later at the mean place
# of the anchor cells, or of the placed cells on its nets
set anchors [dict create]

proc new_cell {master name pins {group ""} {anchor ""}} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { fail "no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { fail "instance $name exists already" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$master has no pin $pin" }
        edit_pin $iterm $net
        touch $net
    }
    if {$group ne "" && $group ne "NULL"} { $group addInst $inst }
    lappend ::new_insts $inst
    dict set ::anchors $inst $anchor
    return $inst
}

# a repeater left without loads goes, and with it the net it drove
proc prune {net} {
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} return
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {[repeater $inst] == 0 || [$inst isDoNotTouch] || [$net isDoNotTouch]} return
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    touch $input
    dict unset ::changed_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::pruned
    if {$input ne ""} { prune $input }
}
set pruned 0

proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# snapshot of the base: master, place and orientation of every cell but fill
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::fill_masters} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# worst slack of the K lanes' in-row paths, from the own error register or
# the in-row weight to the own error and level registers
proc in_row_slack {corner start} {
    set worst ""
    foreach lane {0 1 2 3} {
        set prefix "$::late_colorant.gen_four_rows.gen_lane\\\[$lane\\\].u_lane"
        set from [get_cells -quiet "$prefix.$start*"]
        if {[llength $from] == 0} { fail "no registers $prefix.$start" }
        set to [concat [get_cells "$prefix.error_q*"] [get_cells "$prefix.level_q*"]]
        foreach path_end [find_timing_paths -path_delay max -scenes $corner -from $from -to $to -group_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { fail "no in-row path in $::late_colorant" }
    return [format %.3f $worst]
}

proc timing_lines {label} {
    foreach corner [list $::slow_corner $::fast_corner] {
        puts [format "late: %s %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts "late: $label K in-row loop slack at $::slow_corner [in_row_slack $::slow_corner error_q] ns"
    puts "late: $label K in-row weight path slack at $::slow_corner [in_row_slack $::slow_corner $::late_weight_register] ns"
}

set late_colorant u_colorant_3
set late_budget 250
set late_antenna_rounds 3

# the in-row weight has a register of its own behind the active table, where
# the layout has it
set late_weight_register gen_slot?0?.in_row_weight
if {[llength [get_cells -quiet "$late_colorant.gen_four_rows.gen_lane?0?.u_lane.$late_weight_register*"]] == 0} {
    set late_weight_register gen_slot?0?.weight_active
}

# base timing on the base's own parasitics
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(BASE_SPEF_DIR)/hpv_top.$corner.spef
}
timing_lines before
scan_enable_free
set base_slews [sta::max_slew_violation_count]
set base_caps [sta::max_capacitance_violation_count]
function_mode
puts "late: before $base_slews slew and $base_caps capacitance misses, the scan enable free"
set base_cells [snapshot]
proc pin_shapes {} {
    set shapes {}
    foreach bterm [$::block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}
set base_pins [pin_shapes]

remove_fillers
global_route -start_incremental

# patched cones, new registers and removed registers, written from the
# patched netlist against this layout's netlist
source flow/scan.tcl
set cone_nets [dict create]
set changed_pins {}
set swept 0

proc net_of {reference} {
    lassign $reference kind name pin
    switch $kind {
        pin {
            if {![dict exists $::by_name $name]} { fail "no instance $name" }
            return [pin_net [dict get $::by_name $name] $pin]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { fail "no port $name" }
            return [$bterm getNet]
        }
        new {
            if {![dict exists $::cone_nets $name]} { dict set ::cone_nets $name [new_net [escape $name]] }
            return [dict get $::cone_nets $name]
        }
    }
    fail "reference $reference not understood"
}

proc cone_cell {master name out_pin out_net pins} {
    set connections [list $out_pin [net_of [list new $out_net]]]
    foreach {pin reference} $pins { lappend connections $pin [net_of $reference] }
    new_cell $master $name $connections
}

proc cone_end {name pin reference} {
    if {![dict exists $::by_name $name]} { fail "no instance $name" }
    set iterm [[dict get $::by_name $name] findITerm $pin]
    set old [$iterm getNet]
    move_pin $iterm [net_of $reference]
    lappend ::changed_pins [list $name $pin]
    lappend ::dead_candidates [$old getName]
}

# a new register takes the clock leaf, reset and scan enable of its anchor,
# and goes on the chain just ahead of it
proc cone_flop {master name d_pin reference q_pin q_net anchor_name} {
    set scan_master [scan_twin $master]
    if {$scan_master eq ""} { fail "$name ($master) has no scan twin" }
    set anchor [dict get $::by_name $anchor_name]
    set reset_pin [expr {[$anchor findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]
    set flop [new_cell $scan_master [escape $name] [list \
        $d_pin [net_of $reference] CLK [pin_net $anchor CLK] $reset_pin [pin_net $anchor $reset_pin] \
        SCE [pin_net $anchor SCE] SCD [pin_net $anchor SCD] $q_pin [net_of [list new $q_net]]] "" [list $anchor]]
    move_pin [$anchor findITerm SCD] [net_of [list new $q_net]]
    lappend ::changed_pins [list $anchor_name SCD]
    puts "late: [string map {\\ {}} $name] ($scan_master) on clock [[pin_net $anchor CLK] getName], scan before $anchor_name"
}

# a removed register's chain successor takes its scan input
proc cone_remove {name} {
    set inst [dict get $::by_name $name]
    set scan_in [pin_net $inst SCD]
    set successors {}
    foreach leaf [leaves [pin_net $inst Q]] {
        lassign $leaf iterm polarity
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend successors $iterm }
    }
    if {[llength $successors] != 1} { fail "$name has [llength $successors] chain successors" }
    set successor [lindex $successors 0]
    set from [$successor getNet]
    move_pin $successor $scan_in
    lappend ::changed_pins [list [string map {\\ {}} [[$successor getInst] getName]] SCD]
    lappend ::dead_candidates [$from getName]
    foreach pin {D Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend ::dead_candidates [[$iterm getNet] getName] }
    }
    foreach iterm [$inst getITerms] { edit_pin $iterm "" }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    dict unset ::by_name $name
    incr ::removed_registers
    puts "late: removed $name, [string map {\\ {}} [[$successor getInst] getName]] takes its scan input"
}

# a cell none of whose outputs has a load goes, and then its inputs' drivers
# are looked at in turn; diodes on a dead net go with it
proc is_diode {iterm} { return [expr {[[[$iterm getInst] getMaster] getName] eq $::diode_master}] }

proc sweep {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} return
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} return
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal] && ![is_diode $other]} return }
            }
        }
    }
    set inputs {}
    set dead [list $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} { lappend inputs [$other getName]; touch $other }
            if {[$iterm isOutputSignal] && $other ne $net} { lappend dead $other }
        }
        foreach iterm [$inst getITerms] { edit_pin $iterm "" }
        odb::dbInst_destroy $inst
        incr ::swept
    }
    foreach other $dead {
        foreach iterm [$other getITerms] {
            set diode [$iterm getInst]
            edit_pin $iterm ""
            odb::dbInst_destroy $diode
        }
        dict unset ::changed_nets [$other getName]
        dict unset ::late_nets [$other getName]
        odb::dbNet_destroy $other
    }
    foreach name $inputs {
        set other [$::block findNet $name]
        if {$other ne "NULL"} { sweep $other }
    }
}

set dead_candidates {}
set removed_registers 0
source $::env(CONE_EDITS)
foreach name $dead_candidates {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep $net }
}
puts "late: dead cells swept $swept, registers removed $removed_registers"


# the change's own constraints from here on: the base's may name the spare ties
proc function_mode {} {
    read_sdc $::env(ECO_CONSTRAINTS)/func.sdc
    set_propagated_clock [all_clocks]
}
function_mode

# new cells at the centre of what they connect to, the rest held
foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    set peers [dict get $anchors $inst]
    if {[llength $peers] == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] { lappend peers [$other getInst] }
        }
    }
    foreach peer $peers {
        if {$peer eq $inst || ![$peer isPlaced]} continue
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { fail "[$inst getName] connects to no placed cell" }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect

# only the changed nets are routed again
proc reroute {} {
    foreach net [dict values $::changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
}
reroute
set rerouted [dict size $changed_nets]

# rerouted nets can break the antenna rule again
for {set round 1} {$round <= $late_antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "late: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    global_route -start_incremental
    repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $diode_master || [dict exists $base_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    reroute
    incr rerouted [dict size $changed_nets]
}

# parasitics of the routed change at both corners
proc extract_both {} {
    foreach corner [list $::slow_corner $::fast_corner] rules {max min} {
        extract_parasitics -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(STAGE_DIR)/late.$corner.spef
        read_spef -corner $corner $::env(STAGE_DIR)/late.$corner.spef
    }
}

proc new_pins {} {
    set pins {}
    foreach changed $::changed_pins {
        lassign $changed name pin
        if {![dict exists $::by_name $name]} continue
        lappend pins [sta::db_to_sta_pin [[dict get $::by_name $name] findITerm $pin]]
    }
    foreach inst $::new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend pins [sta::db_to_sta_pin $iterm] }
        }
    }
    return $pins
}

# Slew, capacitance and hold through the new cells on extracted wires. What
# misses is repaired with the rest of the layout held, and routed again.
set late_repair_rounds 2
for {set round 1} {$round <= $late_repair_rounds} {incr round} {
    extract_both
    scan_enable_free
    set slews [expr {max(0, [sta::max_slew_violation_count] - $base_slews)}]
    set caps [expr {max(0, [sta::max_capacitance_violation_count] - $base_caps)}]
    set holds 0
    foreach corner [list $slow_corner $fast_corner] {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -through [new_pins] -group_path_count 100 -slack_max $hold_margin] {
            incr holds
            puts "late: hold at $corner [get_full_name [$path_end pin]] [format %.3f [get_property $path_end slack]] ns"
        }
    }
    puts "late: repair round $round, $slews slew and $caps capacitance misses over the base's, $holds hold ends through the new cells under $hold_margin ns"
    if {$slews + $caps + $holds == 0} {
        function_mode
        break
    }
    report_check_types -max_slew -max_capacitance -violators
    if {$round == $late_repair_rounds} {
        function_mode
        puts "late: misses left after $late_repair_rounds rounds"
        break
    }

    # nets that the change left alone are held, so that only its own are repaired
    global_route -start_incremental
    set before [snapshot]
    set untouched {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $late_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend untouched $net
        }
    }
    if {$slews + $caps > 0} { repair_design -slew_margin $slew_margin -cap_margin $cap_margin }
    if {$holds > 0} { repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves }
    foreach net $untouched { $net setDoNotTouch 0 }
    function_mode
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        if {![dict exists $before $name]} { lappend new_insts $inst }
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_connect
    reroute
    incr rerouted [dict size $changed_nets]
}

# the change against the base
set added 0
set resized 0
set moved 0
set removed 0
set final_cells [snapshot]
dict for {name base} $base_cells {
    if {![dict exists $final_cells $name]} { incr removed; continue }
    set now [dict get $final_cells $name]
    if {[lindex $now 0] ne [lindex $base 0]} { incr resized }
    if {[lrange $now 1 end] ne [lrange $base 1 end]} { incr moved }
}
dict for {name now} $final_cells {
    if {![dict exists $base_cells $name]} { incr added }
}
foreach {figure value} [list "cells added" $added "cells resized" $resized "cells moved" $moved "cells removed" $removed "nets rerouted" $rerouted] {
    puts "late: $figure $value"
}
set total [expr {$added + $resized + $moved}]
puts "late: cells added, resized or moved $total of $late_budget"

# pins, macros and the clock tree keep their cells and places
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock && ![[$inst getMaster] isBlock]} continue
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        fail "$name of the clock tree or an SRAM changed"
    }
}
if {[pin_shapes] ne $base_pins} { fail "the pins changed" }
if {$total > $late_budget} { fail "$total cells added, resized or moved, over $late_budget" }

# fill cells in every gap of the rows, then their supplies
filler_placement $fill_masters
global_connect
check_placement

# final layout and netlist, written before extraction drops the router's patches
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $fill_masters $::env(STAGE_DIR)/final.v
write_sdc -map_hpins $::env(STAGE_DIR)/final.sdc

# parasitics by the kit's rules: maximum for the slow corner, minimum for the fast one
foreach corner [list $slow_corner $fast_corner] rules {max min} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(STAGE_DIR)/hpv_top.$corner.spef
    read_spef -corner $corner $::env(STAGE_DIR)/hpv_top.$corner.spef
}
timing_lines after
proc worst_through {pins delay corner} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -through $pins -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [format %.3f $worst]
}
foreach corner [list $slow_corner $fast_corner] {
    puts "late: after $corner through the new cells setup [worst_through [new_pins] max $corner] ns, hold [worst_through [new_pins] min $corner] ns"
}
foreach corner [list $slow_corner $fast_corner] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_checks -path_delay max -scenes $slow_corner -through [new_pins] -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators
