source flow/settings.tcl
set corners [list $slow_corner]
source flow/corners.tcl
read_db $::env(LOOP_ODB)
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# worst setup slack from some registers to others, or "none" without a path
proc worst {from to} {
    if {[llength $from] == 0 || [llength $to] == 0} { error "loop: no registers for a path group" }
    set ends [find_timing_paths -from $from -to $to -path_delay max -scenes $::slow_corner -group_path_count 1]
    if {[llength $ends] == 0} { return none }
    return [format %+.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

proc lane_cells {colorant row pattern} {
    return [get_cells -quiet "u_colorant_${colorant}.gen_four_rows.gen_lane\\\[$row\\\].u_lane.$pattern"]
}

# the loop ends at each lane's error and level registers. In-row paths start
# at the lane's own error, lane-to-lane paths at the error of the lane above,
# and weight paths at the registered in-row weight (the active table's in-row
# weight in layouts from before that register).
foreach colorant {0 1 2 3} {
    set totals {}
    for {set row 0} {$row < 4} {incr row} {
        set ends {}
        foreach pin [get_pins -of_objects [concat [lane_cells $colorant $row error_q*] [lane_cells $colorant $row level_q*]]] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend ends $pin }
        }
        set in_row [worst [lane_cells $colorant $row error_q*] $ends]
        set lane_to_lane none
        if {$row > 0} {
            set lane_to_lane [worst [lane_cells $colorant [expr {$row - 1}] error_q*] $ends]
        }
        set weights [lane_cells $colorant $row "gen_slot\\\[0\\\].in_row_weight*"]
        if {[llength $weights] == 0} {
            foreach bit {0 1 2 3 4} {
                lappend weights {*}[lane_cells $colorant $row "gen_slot\\\[0\\\].weight_active\\\[$bit\\\]*"]
            }
        }
        set weight [worst $weights $ends]
        puts "loop: colorant $colorant lane $row in-row $in_row lane-to-lane $lane_to_lane in-row weight $weight"
    }
}

# free sites in the K region: rows inside the region's boxes, less the sites
# that cells other than fill cover
set region [$block findRegion cluster_3]
if {$region eq "NULL"} { error "loop: no region cluster_3" }
set total 0
set used 0
foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set x0 [expr {max([$row_box xMin], [$box xMin])}]
        set x1 [expr {min([$row_box xMax], [$box xMax])}]
        if {$x1 <= $x0 || [$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        set site_width [[$row getSite] getWidth]
        incr total [expr {($x1 - $x0) / $site_width}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_masters} continue
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} continue
        set x0 [expr {max([$inst_box xMin], [$box xMin])}]
        set x1 [expr {min([$inst_box xMax], [$box xMax])}]
        if {$x1 <= $x0} continue
        incr used [expr {($x1 - $x0) / $site_width}]
    }
}
puts [format "loop: K region %d sites, %d free (%.1f%%)" $total [expr {$total - $used}] [expr {100.0 * ($total - $used) / $total}]]
