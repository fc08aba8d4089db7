source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { return [expr {double($value) / $::dbu}] }

if {$::env(CHECK_PART) eq "floorplan"} {
    # outline as the core box less the notch, a hard blockage
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set notch ""
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { set notch [$blockage getBBox] }
    }
    if {$notch eq "" || [$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} {
        fail "no hard blockage over the top-right notch"
        set notch_area 0.0
    } else {
        set notch_area [expr {[um [expr {[$core xMax] - [$notch xMin] + round($core_margin_x * $dbu)}]] * [um [expr {[$core yMax] - [$notch yMin] + round($core_margin_y * $dbu)}]]}]
    }
    set box_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set l_area [expr {$box_area - $notch_area}]
    set share [expr {$notch_area / $box_area}]
    if {$share < 0.15 || $share > 0.25} { fail [format "notch is %.1f%% of the core box, not about a fifth" [expr {100 * $share}]] }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {$notch ne "" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] - [$notch xMin] <= $dbu} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    foreach layer {met1 met2 met3 met4 met5} {
        if {$layer ni $obstructed} { fail "notch has no routing obstruction on $layer" }
    }

    # utilization over the L at the floorplan
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / $l_area}]
    puts [format "floorplan: utilization %.2f%% over the L of %.0f um2, notch %.1f%% of the box" [expr {100 * $utilization}] $l_area [expr {100 * $share}]]
    if {abs($utilization - $target_utilization) > 0.005} {
        fail [format "utilization %.2f%% over the L, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }

    # macro place, orientation, top edge grid and channels
    set notch_left [expr {$notch eq "" ? [$core xMax] : [$notch xMin]}]
    set notch_bottom [expr {$notch eq "" ? [$core yMax] : [$notch yMin]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {[llength $macros] != 9} { fail "[llength $macros] macros, not 9" }
    set lowest_descreen ""
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {[string match u_colorant_*.u_err_store.* $name]} {
            if {[$box yMin] < $notch_bottom || [$box xMax] > $notch_left} { fail "$name is not in the short arm" }
            if {$orient ni {R0 MY}} { fail "$name has port 0 facing up ($orient)" }
        } elseif {[string match u_descreen.* $name]} {
            if {[$box yMax] > $notch_bottom || [$box xMin] < $notch_left} { fail "$name is not under the notch" }
            if {$orient ni {R0 MX}} { fail "$name has port 0 facing away from the corner ($orient)" }
            if {$lowest_descreen eq "" || [$box yMin] < [[$lowest_descreen getBBox] yMin]} { set lowest_descreen $inst }
        } elseif {[string match u_compare.* $name]} {
            if {[$box xMax] > $notch_left || [$box yMin] - [$core yMin] > round(2 * $channel_edge * $dbu)} { fail "$name is not at the bottom of the long arm's left part" }
        } else {
            fail "$name is no SRAM of the plan"
        }
        set top [expr {[um [$box yMax]] - $sram_top_offset}]
        set off [expr {$top - round($top / $sram_top_pitch) * $sram_top_pitch}]
        if {abs($off) > 0.01} { fail [format "%s top edge is %.2f um off its 6.9 um grid line" $name $off] }
        foreach edge {left right bottom top} {
            set room [expr {$edge eq "left" ? [$box xMin] - [$core xMin] : $edge eq "right" ? [$core xMax] - [$box xMax] : $edge eq "bottom" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
            if {$edge eq "right" && [$box yMax] > $notch_bottom} { set room [expr {min($room, $notch_left - [$box xMax])}] }
            if {$edge eq "top" && [$box xMax] > $notch_left} { set room [expr {min($room, $notch_bottom - [$box yMax])}] }
            foreach other $macros {
                if {$other eq $inst} continue
                set them [$other getBBox]
                set overlap_x [expr {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]}]
                set overlap_y [expr {[$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]}]
                if {$edge eq "left" && $overlap_y && [$them xMax] <= [$box xMin]} { set room [expr {min($room, [$box xMin] - [$them xMax])}] }
                if {$edge eq "right" && $overlap_y && [$them xMin] >= [$box xMax]} { set room [expr {min($room, [$them xMin] - [$box xMax])}] }
                if {$edge eq "bottom" && $overlap_x && [$them yMax] <= [$box yMin]} { set room [expr {min($room, [$box yMin] - [$them yMax])}] }
                if {$edge eq "top" && $overlap_x && [$them yMin] >= [$box yMax]} { set room [expr {min($room, [$them yMin] - [$box yMax])}] }
            }
            if {[um $room] < $channel_edge - 0.01} { fail [format "%s has a %.1f um channel on its %s edge" $name [um $room] $edge] }
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} continue
            set soft [$blockage getBBox]
            if {[$soft xMin] <= [$box xMin] && [$soft xMax] >= [$box xMax] && ([$soft yMax] == [$box yMin] || [$soft yMin] == [$box yMax])} { incr covered }
        }
        if {$covered < 2} { fail "$name lacks soft blockages over its channels" }
    }
    if {$lowest_descreen ne "" && [$lowest_descreen getOrient] ne "MX"} { fail "the lowest descreen SRAM is not mirrored (MX)" }

    # pins by edge and layer
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} { fail "pin $name is not placed"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[regexp {^(ref_|dma_)} $name]} {
            set want {left met3}
        } elseif {[regexp {^cam_} $name]} {
            set want {notch met2}
        } else {
            set want {bottom met2}
        }
        set side [expr {[$box xMin] == [$die xMin] ? "left" : [$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == $notch_bottom && [$box xMin] >= $notch_left ? "notch" : "elsewhere"}]
        if {[list $side $layer] ne $want} { fail "pin $name is on the $side edge on $layer, not [join $want { on }]" }
    }

    # supply wires on met1, met4 and met5 only, and the signal layers of the flow
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || max([$box getDX], [$box getDY]) < 10 * $dbu} continue
                if {[[$box getTechLayer] getName] ni {met1 met4 met5}} {
                    fail "supply strap of [$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$signal_layers ne "met1-met5"} { fail "signal layers are $signal_layers, not met1-met5" }
}

if {$::env(CHECK_PART) eq "scan"} {
    # scan chains of the placed design

    proc clock_root {net} {
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    foreach input [[$iterm getInst] getITerms] {
                        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
                    }
                }
            }
            set net $next
        }
        return ""
    }
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {__(df|edf)} $master]} { fail "flop [$inst getName] has no scan twin" }
        if {[regexp {__s(df|edf)} $master]} { dict set flops [$inst getName] [clock_root [[$inst findITerm CLK] getNet]] }
    }
    # follow a net through buffers to the next scan data pin, else to a scan output
    proc next_in_chain {net} {
        set nets [list $net]
        set port ""
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match dft_scan_out* [$bterm getName]]} { set port [$bterm getName] }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
                if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                    }
                }
            }
        }
        if {$port ne ""} { return [list port $port] }
        return {}
    }
    set lengths {}
    set seen 0
    for {set bit 0} {$bit <= $core_chains} {incr bit} {
        set net [$block findNet "dft_scan_in\[$bit\]"]
        set length 0
        set last ""
        set want [expr {$bit == $core_chains ? "ahb_hclk" : "clk"}]
        while 1 {
            lassign [next_in_chain $net] kind item
            if {$kind ne "flop"} break
            if {[dict get $flops [$item getName]] ne $want} { fail "chain $bit holds [$item getName] of another clock" }
            incr length
            set last $item
            set net [[$item findITerm Q] getNet]
        }
        if {$kind ne "port" || $item ne "dft_scan_out\[$bit\]"} { fail "chain $bit does not end on dft_scan_out\[$bit\]" }
        if {$last ne "" && [string match *stage1* [$last getName]]} { fail "chain $bit ends on a synchroniser's first stage" }
        lappend lengths $length
        incr seen $length
    }
    set core_lengths [lrange $lengths 0 end-1]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} { fail "core chains are unbalanced: $core_lengths" }
    if {$seen != [dict size $flops]} { fail "chains hold $seen of [dict size $flops] scan flops" }
    puts "scan: chains of [join $lengths {, }] flops"

    # test enable reaches every scan flop from dft_scan_en through a buffer tree
    set reached {}
    set depth 0
    set nets [list [list [$block findNet dft_scan_en] 0 0]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net level inverted
        set nets [lrange $nets 1 end]
        set depth [expr {max($depth, $level)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCE"} {
                if {!$inverted} { dict set reached [$inst getName] 1 }
            } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
                set flip [expr {[string match *inv* $master] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$level + 1}] $flip] }
                }
            }
        }
    }
    set missing [expr {[dict size $flops] - [dict size $reached]}]
    if {$missing > 0} { fail "$missing scan flops do not take dft_scan_en through the enable tree" }
    puts "scan: test enable tree of depth $depth"
}

foreach failure [lrange $failures 0 49] { puts "check: $failure" }
puts "check: [llength $failures] failures"
if {[llength $failures] > 0} { exit 1 }
