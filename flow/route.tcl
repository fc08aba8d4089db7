source flow/settings.tcl
source flow/corners.tcl
source flow/modes.tcl
source $::env(ROUTER_HOOKS)
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1

# The SRAM LEF states no antenna gate area, so repair would leave its inputs
# bare. Each input gets the value of the LEF copy that sign-off reads.
foreach mterm [[$db findMaster $sram_master] getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} continue
    [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_antenna_gate_area
}

# capacity kept back per layer for detailed routing, set here and not in
# placement, where it would inflate the cells
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# overflow in tracks on each layer, and their sum, of a global route from scratch
set congestion_report $::env(STAGE_DIR)/congestion.rpt
proc route_overflow {} {
    set overflow [global_route_overflow $::congestion_report]
    dict set overflow total [tcl::mathop::+ {*}[dict values $overflow]]
    return $overflow
}
proc overflow_text {overflow} {
    return [join [lmap {layer tracks} $overflow { expr {"$layer $tracks"} }] ", "]
}

proc net_length {net} {
    set box [$net getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / $::dbu}]
}

# unit of an instance from its flattened name
proc unit_of {inst} {
    return [lindex [split [$inst getName] .] 0]
}

set started [clock seconds]
estimate_parasitics -placement
set baseline [route_overflow]
puts "route: overflow [overflow_text $baseline] tracks with every net on met1 to met5"

# transport nets: long data nets that start or end in the reference or
# camera path. The scan enable and reset trees reach these units too, but
# their many sinks would take met5's few tracks, so they stay down.
set transport {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set length [net_length $net]
    if {$length < $transport_min_length} continue
    set inside 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SCE RESET_B SET_B}} { set inside 0; break }
        if {[unit_of [$iterm getInst]] in $transport_units} { set inside 1 }
    }
    if {$inside} { lappend transport [list [$net getName] $length [expr {[llength [$net getITerms]] - 1}]] }
}

# loop nets: data nets of the colorant clusters' paths that are within
# loop_slack of failing at the slow corner
set loop {}
set seen {}
foreach path_end [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 5000 -endpoint_path_count 1 -slack_max $loop_slack] {
    if {![string match u_colorant_* [get_full_name [$path_end pin]]]} continue
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        set name [get_full_name $sta_net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set length [net_length $net]
        if {$length >= $loop_min_length} { lappend loop [list $name $length [expr {[llength [$net getITerms]] - 1}]] }
    }
}
puts "route: [llength $transport] transport nets and [llength $loop] loop nets are candidates for $upper_layers"

# Nets go up in batches, in the order of the layer assignment's initial
# priority: sinks first, length second. A batch stays up while the upper
# layers take it without overflow. Every global route starts anew, with its
# own rounds and history cost, and its total over the lower layers moves by a
# few tracks between routes of nearly the same nets, so the total does not
# judge a batch.
lassign [split $upper_layers -] low high
set tech [ord::get_db_tech]
set upper {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $low] getRoutingLevel] && $level <= [[$tech findLayer $high] getRoutingLevel]} { lappend upper [$layer getName] }
}
proc upper_overflow {overflow} {
    set tracks 0
    foreach layer $::upper { incr tracks [dict get $overflow $layer] }
    return $tracks
}
set kept 0
set overflow $baseline
foreach group [list $transport $loop] label {transport loop} {
    set ranked [lmap item $group {
        lassign $item name length sinks
        list $name [expr {$priority_length_weight * $length + $priority_sink_weight * $sinks}]
    }]
    set ordered [lsort -decreasing -real -index 1 $ranked]
    for {set first 0} {$first < [llength $ordered]} {incr first $layer_batch} {
        set batch [lmap item [lrange $ordered $first [expr {$first + $layer_batch - 1}]] { lindex $item 0 }]
        keep_nets_on_layers $batch $upper_layers
        set trial [route_overflow]
        if {[upper_overflow $trial] > [upper_overflow $overflow]} {
            release_nets $batch
            puts "route: $label batch from [lindex $ordered $first 0] back on met1 to met5, overflow would be [overflow_text $trial] tracks"
            continue
        }
        set overflow $trial
        incr kept [llength $batch]
        puts "route: $label batch of [llength $batch] nets on $upper_layers, overflow [dict get $overflow total] tracks"
    }
}
set overflow [route_overflow]
puts "route: $kept nets on $upper_layers, overflow [overflow_text $overflow] tracks, global route and layers took [expr {[clock seconds] - $started}] s"

# Overflow that the batches leave on the lower layers sits at gcell edges
# that are full with every net free as well, and moves to another such edge
# on each new route, so no batch is to blame. The long nets that cross the
# overflowing edges, as the congestion report lists them, go up too, a round
# at a time, while the total falls. Off unless a grade sets relief_rounds.
if {![info exists relief_rounds]} { set relief_rounds 0 }
if {![info exists relief_min_length]} { set relief_min_length $transport_min_length }
set relief_tried [dict create]
foreach item [concat $transport $loop] { dict set relief_tried [lindex $item 0] 1 }

# A route that ends without overflow writes the report of the route before
# it again, so that report is removed.
proc drop_clean_report {overflow} {
    if {[dict get $overflow total] == 0} { file delete -force $::congestion_report }
}

# nets on the overflowing gcell edges of a congestion report
proc crossing_nets {report_file} {
    if {![file exists $report_file]} { return {} }
    set file [open $report_file]
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} [read $file]] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
        }
    }
    close $file
    return [lsort -unique $nets]
}

proc relieve_overflow {overflow} {
    set relief_report $::env(STAGE_DIR)/relief.rpt
    file delete -force $relief_report
    if {[file exists $::congestion_report]} { file copy $::congestion_report $relief_report }
    set raised 0
    for {set round 1} {$round <= $::relief_rounds && [dict get $overflow total] > [dict get $::baseline total]} {incr round} {
        set relief {}
        foreach name [crossing_nets $relief_report] {
            if {[dict exists $::relief_tried $name]} continue
            dict set ::relief_tried $name 1
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [net_length $net] < $::relief_min_length} continue
            set control 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] in {SCE RESET_B SET_B}} { set control 1 }
            }
            if {!$control} { lappend relief $name }
        }
        if {[llength $relief] == 0} break
        keep_nets_on_layers $relief $::upper_layers
        file delete -force $::congestion_report
        set trial [route_overflow]
        if {[upper_overflow $trial] > [upper_overflow $overflow] || [dict get $trial total] >= [dict get $overflow total]} {
            release_nets $relief
            puts "route: relief round $round, [llength $relief] nets back on met1 to met5, overflow would be [overflow_text $trial] tracks"
            continue
        }
        set overflow $trial
        incr raised [llength $relief]
        if {[file exists $::congestion_report]} { file copy -force $::congestion_report $relief_report }
        puts "route: relief round $round, [llength $relief] nets on $::upper_layers, overflow [dict get $overflow total] tracks"
    }
    file delete -force $::congestion_report
    set overflow [route_overflow]
    puts "route: $raised more nets on $::upper_layers, overflow [overflow_text $overflow] tracks after relief"
    drop_clean_report $overflow
    return $overflow
}

if {$relief_rounds > 0 && [dict get $overflow total] > [dict get $baseline total]} {
    set overflow [relieve_overflow $overflow]
}

# limits, setup and hold repaired on the global route
set started [clock seconds]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
scan_enable_free
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
function_mode

# the held reset trees, which the repairs leave alone, on the global routes
source flow/reset_hold.tcl
estimate_as_extracted $rc_rules_dir/rules.openrcx.sky130A.max.calibre
estimate_parasitics -global_routing
resize_reset_trees route
estimate_plain
estimate_parasitics -global_routing
repair_failing_setup
scan_enable_free
repair_timing -hold -hold_margin $hold_margin
function_mode
detailed_placement
global_route -end_incremental

# a new route of the repaired netlist, since the incremental one keeps
# overflow of its own
if {$relief_rounds > 0} {
    file delete -force $congestion_report
    set overflow [route_overflow]
    puts "route: overflow [overflow_text $overflow] tracks after repair"
    drop_clean_report $overflow
    if {[dict get $overflow total] > [dict get $baseline total]} { set overflow [relieve_overflow $overflow] }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "route: repair on the global route took [expr {[clock seconds] - $started}] s"

# antenna repair on the global route
set started [clock seconds]
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement
puts "route: antenna repair took [expr {[clock seconds] - $started}] s"

# detailed route
set started [clock seconds]
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $started}] s"
check_antennas

# the database and DEF keep the router's patches, which extraction drops
write_db $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
