# Spare cells of the plan named by spare_plan (grade90/spare_plan.txt), made
# after the scan chains are stitched and after placement repair, so that the
# stitcher never chains a spare and no repair sizes one. Each spare goes to
# its cluster's place; one inside a lane region joins that region's group,
# and only the spares are legalised, the rest held. Inputs are tied low
# through tie cells of their own, outputs stay open, and no spare is on the
# clock tree, a scan chain or a reset net. Gates and ties are dont_touch;
# flops are left free, since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_fail {message} {
    puts "spares: FAIL $message"
    exit 1
}

set types [dict create]
set clusters {}
set counts [dict create]
set leaf_rules {}
set leaf_skip {}
set grid_rule {}
set keepouts {}
set sram_channels 0
set tie_fanout 12
set plan [open $spare_plan]
while {[gets $plan line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        type { dict set types [lindex $words 1] [lindex $words 2] }
        cluster { lappend clusters [lrange $words 1 3] }
        count { dict set counts [lindex $words 1] [lrange $words 2 end] }
        leaf { lappend leaf_rules [lrange $words 1 end] }
        leaf_skip { lappend leaf_skip [lindex $words 1] }
        grid { set grid_rule [lrange $words 1 end] }
        keepout {
            if {[lindex $words 1] eq "sram_channels"} { set sram_channels 1 } else { lappend keepouts [lrange $words 1 4] }
        }
        tie_fanout { set tie_fanout [lindex $words 1] }
        area_share_max {}
        default { spare_fail "unknown plan line: $line" }
    }
}
close $plan
foreach master [dict values $types] {
    if {[$db findMaster $master] eq "NULL"} { spare_fail "no cell $master" }
}

# a rule's tail: TYPE N pairs, then an optional distance
proc type_counts {words} {
    if {[llength $words] % 2 == 1} { set words [lrange $words 0 end-1] }
    foreach {type n} $words {
        if {![dict exists $::types $type]} { spare_fail "unknown spare type $type" }
    }
    return $words
}

set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }

proc mean_place {insts} {
    set sx 0; set sy 0; set n 0
    foreach inst $insts {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr n
    }
    if {$n == 0} { return {} }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# the places of the clusters: {name x y counts}
set sites {}
foreach cluster $clusters {
    lassign $cluster name pattern
    set found {}
    foreach part [split $pattern ,] {
        foreach key [dict keys $names [string map {[ \\[ ] \\]} $part]] { lappend found [dict get $names $key] }
    }
    set place [mean_place $found]
    if {$place eq ""} { spare_fail "cluster $name: no placed instance matches $pattern" }
    if {![dict exists $counts $name]} { spare_fail "cluster $name has no counts" }
    lappend sites [list $name {*}$place [type_counts [dict get $counts $name]]]
}
foreach rule $leaf_rules {
    set pattern [string map {[ \\[ ] \\]} [lindex $rule 0]]
    set gates [lsort [dict keys $names $pattern]]
    if {[llength $gates] == 0} { spare_fail "no clock gate matches $pattern" }
    foreach gate $gates {
        if {$gate in $leaf_skip} continue
        set inst [dict get $names $gate]
        set flops {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isSequential] && [$load getInst] ne $inst} { lappend flops [$load getInst] }
            }
        }
        set place [mean_place $flops]
        if {$place eq ""} { spare_fail "clock gate $gate drives no placed register" }
        set label [string map {u_regs.g_ink leaf .u_cell {} .u_gate_ _ \[ {} \] {}} $gate]
        lappend sites [list $label {*}$place [type_counts [lrange $rule 1 end]]]
    }
}

# grid clusters over the rows, outside SRAMs, their halos and pin channels,
# and the keep-outs
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(20 * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {$sram_channels} {
        # the channel in front of the edge that holds the signal pins
        set px0 ""; set py0 ""; set px1 ""; set py1 ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            if {$px0 eq "" || [$pin xMin] < $px0} { set px0 [$pin xMin] }
            if {$py0 eq "" || [$pin yMin] < $py0} { set py0 [$pin yMin] }
            if {$px1 eq "" || [$pin xMax] > $px1} { set px1 [$pin xMax] }
            if {$py1 eq "" || [$pin yMax] > $py1} { set py1 [$pin yMax] }
        }
        if {$px0 ne ""} {
            set reach [expr {round(40 * $dbu)}]
            lappend blocked [list [expr {$px0 - $reach}] [expr {$py0 - $reach}] [expr {$px1 + $reach}] [expr {$py1 + $reach}]]
        }
    }
}
foreach box $keepouts {
    lappend blocked [lmap value $box { expr {round($value * $dbu)} }]
}
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
proc in_rows {x y} {
    foreach row [$::block getRows] {
        if {[in_box $x $y [list {*}[[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax]]]} { return 1 }
    }
    return 0
}
proc free_at {x y} {
    if {![in_rows $x $y]} { return 0 }
    foreach box $::blocked { if {[in_box $x $y $box]} { return 0 } }
    return 1
}
proc free_place {x y} {
    if {[free_at $x $y]} { return [list $x $y] }
    set step [expr {round(10 * $::dbu)}]
    set best ""; set best_distance ""
    foreach box $::blocked {
        if {![in_box $x $y $box]} continue
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
            lassign $candidate cx cy
            if {![free_at $cx $cy]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $candidate; set best_distance $distance }
        }
    }
    return $best
}
if {$grid_rule ne ""} {
    set pitch [expr {round([lindex $grid_rule 0] * $dbu)}]
    set grid_counts [type_counts [lrange $grid_rule 1 end]]
    set index 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            # a point in a blocked box moves just past its nearest edge
            set place [free_place $x $y]
            if {$place eq ""} continue
            lappend sites [list grid$index {*}$place $grid_counts]
            incr index
        }
    }
    puts "spares: $index grid clusters at [lindex $grid_rule 0] um"
}

# the lane region that holds a place, if any
proc region_group {x y} {
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {[in_box $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { return $group }
        }
    }
    return NULL
}

set tie_master_cell [$db findMaster $tie_master]
set made {}
set area 0
set type_total [dict create]
foreach site $sites {
    lassign $site name x y tcounts
    set group [region_group $x $y]
    set ties {}
    set tie_net NULL
    set tie_pins $tie_fanout
    foreach {type n} $tcounts {
        set master [$db findMaster [dict get $types $type]]
        for {set i 0} {$i < $n} {incr i} {
            set inst [odb::dbInst_create $block $master "spare_${name}_${type}_$i"]
            if {$inst eq "NULL"} { spare_fail "spare_${name}_${type}_$i exists already" }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group ne "NULL"} { $group addInst $inst }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![string equal [[$iterm getMTerm] getName] DIODE]} continue
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                if {$tie_pins >= $tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_master_cell "spare_${name}_tie_[llength $ties]"]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    if {$group ne "NULL"} { $group addInst $tie }
                    set tie_net [odb::dbNet_create $block "spare_${name}_low_[llength $ties]"]
                    [$tie findITerm LO] connect $tie_net
                    $tie setDoNotTouch 1
                    lappend ties $tie
                    lappend made $tie
                    set area [expr {$area + [$tie_master_cell getWidth] * [$tie_master_cell getHeight]}]
                    set tie_pins 0
                }
                $iterm connect $tie_net
                incr tie_pins
            }
            if {![$master isSequential]} { $inst setDoNotTouch 1 }
            lappend made $inst
            dict incr type_total $type
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    foreach tie $ties { [[$tie findITerm LO] getNet] setDoNotTouch 1 }
    puts [format "spares: cluster %s at (%.1f, %.1f) um%s, %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$group ne "NULL" ? " in [$group getName]" : ""}] $tcounts]
}
global_connect

# only the spares are legalised
set held {}
foreach inst [$block getInsts] {
    if {$inst in $made} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || $inst in $made} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
set total 0
dict for {type n} $type_total {
    puts "spares: type $type [dict get $types $type] $n"
    incr total $n
}
puts [format "spares: %d spares and %d ties in %d clusters, %.0f um2, %.2f%% of the other standard cells' %.0f um2" \
    $total [expr {[llength $made] - $total}] [llength $sites] [expr {double($area) / $dbu / $dbu}] \
    [expr {100.0 * $area / $logic_area}] [expr {double($logic_area) / $dbu / $dbu}]]
