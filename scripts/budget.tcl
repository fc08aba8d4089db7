source flow/settings.tcl
set corners [list $slow_corner]
source flow/corners.tcl
read_db $::env(BUDGET_ODB)
set spef [expr {[info exists ::env(BUDGET_SPEF)] ? $::env(BUDGET_SPEF) : ""}]
if {$spef ne ""} { set ::clock_tree_built 1 }
read_sdc $constraints_dir/func.sdc
if {$spef ne ""} { set_propagated_clock [all_clocks] }
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inks {C M Y K}

proc lib_pins {cells names} {
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] in $names} { lappend pins $pin }
    }
    return $pins
}

proc lane_cells {colorant row pattern} {
    return [get_cells -quiet "u_colorant_${colorant}.gen_four_rows.gen_lane\\\[$row\\\].u_lane.$pattern"]
}

# groups as {name {from to} ...}, an empty side meaning any; a loop group
# pairs each lane with itself or with the lane above
set groups {}
foreach colorant {0 1 2 3} {
    set ink [lindex $inks $colorant]
    set in_row {}
    set lane_to_lane {}
    set weight {}
    set bases {}
    for {set row 0} {$row < 4} {incr row} {
        set ends [lib_pins [concat [lane_cells $colorant $row error_q*] [lane_cells $colorant $row level_q*]] D]
        lappend in_row [list [lane_cells $colorant $row error_q*] $ends]
        if {$row > 0} { lappend lane_to_lane [list [lane_cells $colorant [expr {$row - 1}] error_q*] $ends] }
        lappend weight [list [lane_cells $colorant $row "gen_slot\\\[0\\\].in_row_weight*"] $ends]
        lappend bases {*}[lib_pins [lane_cells $colorant $row "gen_slot*.base*"] D]
    }
    lappend groups [list "loop $ink in-row" {*}$in_row]
    lappend groups [list "loop $ink lane-to-lane" {*}$lane_to_lane]
    lappend groups [list "loop $ink weight" {*}$weight]
    lappend groups [list "pre-stage $ink" [list {} $bases]]
}
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set sram_inputs {}
set sram_outputs {}
foreach pin [get_pins -of_objects $srams] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} { lappend sram_inputs $pin }
    if {[get_property $pin direction] eq "output"} { lappend sram_outputs $pin }
}
set staging [get_cells -quiet -filter "is_sequential == true" u_regs.*]
set active [lib_pins [get_cells -quiet -filter "is_sequential == true" "u_colorant_*.*active*"] D]
lappend groups [list "commit" [list $staging $active]]
lappend groups [list "stream input" [list [get_ports {ref_t* cam_t* rec_tready}] {}]]
lappend groups [list "output" [list {} [all_outputs]]]
lappend groups [list "SRAM inputs" [list {} $sram_inputs]]
lappend groups [list "SRAM outputs" [list $sram_outputs {}]]
lappend groups [list "crossing to fabric" [list [get_clocks core_clk] [get_clocks fabric_clk]]]
lappend groups [list "crossing to core" [list [get_clocks fabric_clk] [get_clocks core_clk]]]
lappend groups [list "all" [list {} {}]]

proc paths {from to count} {
    set args [list -path_delay max -scenes $::slow_corner -group_path_count $count -endpoint_path_count 1]
    if {[llength $from] > 0} { lappend args -from $from }
    if {[llength $to] > 0} { lappend args -to $to }
    return [find_timing_paths {*}$args]
}

# data arrival per endpoint, with the wires as they stand
proc arrivals {from to} {
    set result {}
    foreach end [paths $from $to 5000] {
        dict set result [get_full_name [$end pin]] [expr {[$end data_arrival_time] * 1e9}]
    }
    return $result
}

# without wires first, so that each group's worst path can be split into its
# logic and what placement adds
set logic {}
if {$spef eq ""} {
    foreach group $groups {
        set name [lindex $group 0]
        if {![string match "loop *" $name] && ![string match "pre-stage *" $name]} continue
        foreach pair [lrange $group 1 end] {
            dict set logic $name [dict merge [expr {[dict exists $logic $name] ? [dict get $logic $name] : {}}] [arrivals {*}$pair]]
        }
    }
    estimate_parasitics -placement
} else {
    read_spef $spef
}

foreach group $groups {
    set name [lindex $group 0]
    set worst ""
    foreach pair [lrange $group 1 end] {
        foreach end [paths {*}$pair 1] {
            if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
        }
    }
    if {$worst eq ""} {
        puts [format "budget: %-22s no path" $name]
        continue
    }
    set pin [get_full_name [$worst pin]]
    set arrival [expr {[$worst data_arrival_time] * 1e9}]
    set line [format "budget: %-22s %+.3f ns, arrival %.3f ns" $name [expr {[$worst slack] * 1e9}] $arrival]
    if {[dict exists $logic $name] && [dict exists [dict get $logic $name] $pin]} {
        set alone [dict get [dict get $logic $name] $pin]
        append line [format ", logic %.3f ns, placement %.3f ns" $alone [expr {$arrival - $alone}]]
    }
    puts "$line, to $pin"
}

# utilization over the L, fill left out, as the routed check counts it
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
if {$notch eq ""} { error "budget: no hard blockage over the notch" }
set notch_area [expr {[um [expr {[$core xMax] - [$notch xMin] + round($core_margin_x * $dbu)}]] * [um [expr {[$core yMax] - [$notch yMin] + round($core_margin_y * $dbu)}]]}]
set l_area [expr {[um [$core dx]] * [um [$core dy]] - $notch_area}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_masters} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "budget: utilization %.2f%% over the L of %.0f um2, fill left out" [expr {100.0 * $used / $l_area}] $l_area]

# density of each lane cluster's region: cell area over the region's row area
foreach colorant {0 1 2 3} {
    set region [$block findRegion cluster_$colorant]
    if {$region eq "NULL"} { error "budget: no region cluster_$colorant" }
    set rows 0.0
    set cells 0.0
    foreach box [$region getBoundaries] {
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set x0 [expr {max([$row_box xMin], [$box xMin])}]
            set x1 [expr {min([$row_box xMax], [$box xMax])}]
            if {$x1 <= $x0 || [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
            set rows [expr {$rows + [um [expr {$x1 - $x0}]] * [um [$row_box dy]]}]
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getName] in $fill_masters} continue
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} continue
            set x0 [expr {max([$inst_box xMin], [$box xMin])}]
            set x1 [expr {min([$inst_box xMax], [$box xMax])}]
            if {$x1 <= $x0} continue
            set cells [expr {$cells + [um [expr {$x1 - $x0}]] * [um [$inst_box dy]]}]
        }
    }
    puts [format "budget: region of colorant %s %.0f um2 of rows, %.1f%% used" [lindex $inks $colorant] $rows [expr {100.0 * $cells / $rows}]]
}
