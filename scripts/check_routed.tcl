source flow/settings.tcl
set corners [list $::env(CHECK_CORNER)]
source flow/corners.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

# a broken copy for check-faults: the first SRAM clocked from the port
if {[info exists ::env(CHECK_INJECT)] && $::env(CHECK_INJECT) eq "sram_early"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            [$inst findITerm clk0] connect [[$block findBTerm clk] getNet]
            puts "routed: [$inst getName]/clk0 moved to the clock port"
            break
        }
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { return [expr {double($value) / $::dbu}] }

# utilization over the L, fill left out
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
if {$notch eq ""} {
    fail "no hard blockage over the notch"
} else {
    set notch_area [expr {[um [expr {[$core xMax] - [$notch xMin] + round($core_margin_x * $dbu)}]] * [um [expr {[$core yMax] - [$notch yMin] + round($core_margin_y * $dbu)}]]}]
    set l_area [expr {[um [$core dx]] * [um [$core dy]] - $notch_area}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill_masters} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts [format "routed: utilization %.2f%% over the L of %.0f um2, fill left out" [expr {100.0 * $used / $l_area}] $l_area]
}

# insertion delay and skew at the register clock pins, and where the SRAMs'
# clk0 arrive against them, both held to the tree's skew aim
set skew_bound $clock_max_skew
set sram_pins [get_pins -hierarchical */clk0]
foreach clock {core_clk fabric_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match -nocase *inf $arrival]} { fail "$clock: no arrival at [get_full_name $pin]"; continue }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} { fail "$clock: no register clock pins"; continue }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "routed: %s at %s, %d register clock pins, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $clock $::env(CHECK_CORNER) [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    if {$high - $low > $skew_bound} {
        fail [format "%s: arrivals spread %.3f ns, over %.3f" $clock [expr {$high - $low}] $skew_bound]
    }
    if {$clock ne "core_clk"} continue
    if {[llength $sram_pins] != 9} { fail "[llength $sram_pins] SRAM clk0 pins, not 9" }
    foreach pin $sram_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string match -nocase *inf $arrival]} { fail "no arrival at [get_full_name $pin]"; continue }
        puts [format "routed: %s %.3f ns, %+.3f ns from the register mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
        if {abs($arrival - $mean) > $skew_bound} {
            fail [format "%s arrives %+.3f ns from the register mean, bound %.3f" [get_full_name $pin] [expr {$arrival - $mean}] $skew_bound]
        }
    }
}

foreach text $failures { puts "check: FAIL $text" }
if {[llength $failures] > 0} { exit 1 }
puts "check: routed layout passes"
