source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
read_verilog $::env(NETLIST)
link_design hpv_top
read_sdc $constraints_dir/func.sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set sram [$db findMaster $sram_master]
set sram_w [expr {double([$sram getWidth]) / $dbu}]
set sram_h [expr {double([$sram getHeight]) / $dbu}]
set tap [$db findMaster $tap_master]
set row_h [expr {double([$tap getHeight]) / $dbu}]
set site_w [expr {double([$tap getWidth]) / $dbu}]
set tap_share [expr {$site_w / (2.0 * $tap_distance)}]

# L area that gives the target utilization, taps counted on the free rows
set l_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]

# the SRAMs route only with their top edge just above a 6.9 um grid line,
# so each SRAM is raised to the next such line above its channel.
proc sram_bottom {lowest} {
    set top [expr {$lowest + $::sram_h + $::core_margin_y}]
    set steps [expr {ceil(($top - $::sram_top_offset) / $::sram_top_pitch - 1e-9)}]
    return [expr {$steps * $::sram_top_pitch + $::sram_top_offset - $::sram_h - $::core_margin_y}]
}
proc row_ceil {value} { return [expr {ceil($value / $::row_h - 1e-9) * $::row_h}] }
proc site_ceil {value} { return [expr {ceil($value / $::site_w - 1e-9) * $::site_w}] }

# descreen stack sets the long arm, two error-store rows the short arm
set descreen_y0 [sram_bottom $channel_edge]
set descreen_y1 [sram_bottom [expr {$descreen_y0 + $sram_h + $channel_data}]]
set descreen_y2 [sram_bottom [expr {$descreen_y1 + $sram_h + $channel_stack}]]
set long_h [row_ceil [expr {$descreen_y2 + $sram_h + $channel_edge}]]
set store_y0 [sram_bottom [expr {$long_h + $channel_stack}]]
set store_y1 [sram_bottom [expr {$store_y0 + $sram_h + $channel_stack}]]
set core_h [row_ceil [expr {$store_y1 + $sram_h + $channel_edge}]]
set notch_h [expr {$core_h - $long_h}]

# arm widths from the area, with the macros' own minimum
set short_w_min [expr {2 * $channel_edge + 2 * $sram_w + $channel_tie}]
set descreen_column [expr {2 * $channel_edge + $sram_w}]
set notch_w_min [expr {$cluster_side + $corner_room + $descreen_column}]
set core_w [expr {$l_area / ((1.0 - $notch_share) * $core_h)}]
set notch_w [expr {$notch_share * $core_w * $core_h / $notch_h}]
set short_w [expr {$core_w - $notch_w}]
if {$short_w < $short_w_min} {
    set short_w $short_w_min
    set notch_w [expr {($l_area - $short_w * $core_h) / $long_h}]
}
if {$notch_w < $notch_w_min} {
    set notch_w $notch_w_min
    set short_w [expr {max($short_w_min, ($l_area - $notch_w * $long_h) / $core_h)}]
}
set short_w [site_ceil $short_w]
set notch_w [site_ceil $notch_w]
set core_w [expr {$short_w + $notch_w}]
puts [format "floorplan: derived core width %.2f um, short arm %.2f um" $core_w $short_w]
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline core_w short_w
    set notch_w [expr {$core_w - $short_w}]
    puts [format "floorplan: frozen core width %.2f um, short arm %.2f um" $core_w $short_w]
}

# outline, die a margin outside the core
set mx $core_margin_x
set my $core_margin_y
set die_w [expr {$core_w + 2 * $mx}]
set die_h [expr {$core_h + 2 * $my}]
set notch_x [expr {$short_w + 2 * $mx}]
set notch_y [expr {$long_h + 2 * $my}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h] \
    -core_area [list $mx $my [expr {$core_w + $mx}] $my [expr {$core_w + $mx}] [expr {$long_h + $my}] \
        [expr {$short_w + $mx}] [expr {$long_h + $my}] [expr {$short_w + $mx}] [expr {$core_h + $my}] $mx [expr {$core_h + $my}]]
source $platform_dir/make_tracks.tcl

# camera front end notch
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um $die_w] [um $die_h]

# the obstructions stand one met2 pitch off the notch's edges, so that the
# camera pins on its lower edge keep their track free of the blockage.
set notch_box [list [um [expr {$notch_x + 0.46}]] [um [expr {$notch_y + 0.46}]] [um $die_w] [um $die_h]]
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch_box
}

# macro slots in core coordinates: x, y, orientation
set store_x1 [expr {$short_w - $channel_edge - $sram_w}]
set store_x0 [expr {$store_x1 - $channel_tie - $sram_w}]
set descreen_x [expr {$core_w - $channel_edge - $sram_w}]
set slots [dict create \
    u_descreen.u_sram_0 [list $descreen_x $descreen_y0 MX] \
    u_descreen.u_sram_1 [list $descreen_x $descreen_y1 R0] \
    u_descreen.u_sram_2 [list $descreen_x $descreen_y2 R0] \
    u_compare.u_sram_0 [list $channel_edge [sram_bottom $channel_edge] MX] \
    u_compare.u_sram_1 [list [expr {$channel_edge + $sram_w + $channel_tie}] [sram_bottom $channel_edge] R180]]

# colorant clusters side by side under the notch's lower-left vertex, K first,
# the row ending cluster_reach right of the vertex
set cluster_top [expr {$long_h - $cluster_gap}]
set cluster_right [expr {$short_w + $cluster_reach}]
set clusters {}
foreach colorant {0 1 2 3} {
    set side [expr {$colorant == 3 ? $cluster_side_k : $cluster_side}]
    set right [expr {$cluster_right - $colorant * ($cluster_side + $cluster_gap)}]
    dict set clusters $colorant [list [expr {$right - $side}] [expr {$cluster_top - $cluster_depth}] $right $cluster_top]
}

# each colorant's error store in its slot of the short arm, K and colorant 2
# in the column nearer the clusters; fixed with the outline
dict set slots u_colorant_3.u_err_store.u_sram [list $store_x1 $store_y0 MY]
dict set slots u_colorant_2.u_err_store.u_sram [list $store_x1 $store_y1 MY]
dict set slots u_colorant_1.u_err_store.u_sram [list $store_x0 $store_y0 R0]
dict set slots u_colorant_0.u_err_store.u_sram [list $store_x0 $store_y1 R0]

foreach inst $macros {
    set name [$inst getName]
    set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![dict exists $slots $prefix]} { error "no slot for macro $name" }
    lassign [dict get $slots $prefix] x y orient
    place_macro -macro_name $name -location [list [expr {$x + $mx}] [expr {$y + $my}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# soft blockages over each SRAM's channels
set core_box [list [um $mx] [um $my] [um [expr {$core_w + $mx}]] [um [expr {$core_h + $my}]]]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set reach [um $channel_edge]
    foreach strip [list \
        [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] $y0] \
        [list [expr {$x0 - $reach}] $y1 [expr {$x1 + $reach}] [expr {$y1 + $reach}]] \
        [list [expr {$x0 - $reach}] $y0 $x0 $y1] \
        [list $x1 $y0 [expr {$x1 + $reach}] $y1]] {
        lassign $strip sx0 sy0 sx1 sy1
        set sx0 [expr {max($sx0, [lindex $core_box 0])}]
        set sy0 [expr {max($sy0, [lindex $core_box 1])}]
        set sx1 [expr {min($sx1, [lindex $core_box 2])}]
        set sy1 [expr {min($sy1, [lindex $core_box 3])}]
        if {$sx1 > $sx0 && $sy1 > $sy0} {
            set soft [odb::dbBlockage_create $block $sx0 $sy0 $sx1 $sy1]
            $soft setSoft
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x 2 -halo_width_y 2

# one tie cell beside each SRAM's port 1, the macro's top-right corner in its own frame
set tie [$db findMaster $tie_master]
set old_ties {}
foreach inst $macros {
    set name [$inst getName]
    set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
    set tie_inst [odb::dbInst_create $block $tie $prefix.u_port1_tie]
    set high [odb::dbNet_create $block $prefix.port1_high]
    set low [odb::dbNet_create $block $prefix.port1_low]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(clk1|csb1|addr1\[\d+\])$} $pin]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[[$driver getInst] getMaster] eq $tie} { lappend old_ties [$driver getInst] }
            }
            $iterm disconnect
        }
        $iterm connect [expr {$pin eq "csb1" ? $high : $low}]
    }
    [$tie_inst findITerm HI] connect $high
    [$tie_inst findITerm LO] connect $low

    set box [$inst getBBox]
    set orient [$inst getOrient]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    set gap [um 4]
    set x [expr {$flip_x ? [$box xMin] - $gap - [$tie getWidth] : [$box xMax] + $gap}]
    set y [expr {$flip_y ? [$box yMin] - $gap - [$tie getHeight] : [$box yMax] - [um 20]}]
    set site_dbu [um $site_w]
    set row_dbu [um $row_h]
    set x [expr {[um $mx] + (($x - [um $mx]) / $site_dbu) * $site_dbu}]
    set y [expr {[um $my] + (($y - [um $my]) / $row_dbu) * $row_dbu}]
    $tie_inst setLocation $x $y
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            $tie_inst setOrient [$row getOrient]
            break
        }
    }
    $tie_inst setPlacementStatus PLACED
}
foreach old [lsort -unique $old_ties] {
    set loads 0
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$old getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $old
    }
}

source flow/scan_swap.tcl

# Gates in the fan-in of a colorant's registers, up to other registers,
# ports and macros. Synthesis names registers after the RTL but not gates,
# so a named cell ends the cone.
proc fanin_gates {registers} {
    set gates [dict create]
    set front $registers
    while {[llength $front] > 0} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    set gate [$driver getInst]
                    if {![$driver isOutputSignal] || [dict exists $gates $gate]} continue
                    if {[string match u_* [$gate getName]] || [[$gate getMaster] isBlock]} continue
                    dict set gates $gate 1
                    lappend next $gate
                }
            }
        }
        set front $next
    }
    return [dict keys $gates]
}

# colorant cluster regions, K with room for the late change. Each holds the
# colorant's registers and the gates that feed no other colorant, so that
# the lanes' paths stay inside it. The SRAM's clock gate stays out: it goes
# beside its macro after global placement.
set owners [dict create]
dict for {colorant box} $clusters {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match u_colorant_$colorant.* [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"
            && ![string match *.u_sram.u_clock_gate.* [$inst getName]]} {
            lappend registers $inst
        }
    }
    dict set members $colorant $registers
    foreach gate [fanin_gates $registers] { dict lappend owners $gate $colorant }
}
dict for {gate colorants} $owners {
    if {[llength $colorants] == 1} { dict lappend members $colorants $gate }
}
dict for {colorant box} $clusters {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block cluster_$colorant]
    odb::dbBox_create $region [um [expr {$x0 + $mx}]] [um [expr {$y0 + $my}]] [um [expr {$x1 + $mx}]] [um [expr {$y1 + $my}]]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region cluster_$colorant]
    set area 0.0
    foreach inst [dict get $members $colorant] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "floorplan: cluster %d holds %d cells of %.0f um2 in %.0f x %.0f um, %.1f%%" $colorant \
        [llength [dict get $members $colorant]] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

source flow/pins.tcl
source flow/pdn.tcl

# utilization over the L
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set l_core [expr {$core_w * $core_h - $notch_w * $notch_h}]
puts [format "floorplan: core box %.2f x %.2f um, notch %.2f x %.2f um (%.1f%% of the box)" \
    $core_w $core_h $notch_w $notch_h [expr {100.0 * $notch_w * $notch_h / ($core_w * $core_h)}]]
puts [format "floorplan: L area %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.2f%% over the L" \
    $l_core [expr {$used - $macro_area}] $macro_area [expr {100.0 * $used / $l_core}]]

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
