# The K rounding (the specification's section Rounding on K) as a metal-only
# change on the routed base revision of the 90 MHz grade: every new gate and
# the RND register are spare cells of the plan (grade90/spare_plan.txt),
# rewired where they stand. No cell is added, removed, moved or resized, fill
# included; only the changed nets lose their wires and are routed again.
# Nothing repairs here: a slew, capacitance, hold or setup miss on a changed
# path, an antenna left over or a missing spare stops the stage.
source flow/settings.tcl
source flow/corners.tcl
source flow/modes.tcl
source $::env(ROUTER_HOOKS)
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(HPV_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
    puts "spare-change: FAIL $message"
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

set changed_nets [dict create]
set new_insts {}
set used {}

proc touch {net} {
    if {$net eq "NULL" || $net eq ""} return
    dict set ::changed_nets [$net getName] $net
}

# dont_touch is lifted for the edit alone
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

proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# the plan's spare types, and the unused spares of each: every input still
# on a spare tie net
set spare_types [dict create]
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[lindex $words 0] eq "type"} { dict set spare_types [lindex $words 2] [lindex $words 1] }
}
close $plan
set pool [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_types $master]} { fail "spare $name is a $master, no type of the plan" }
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]]} { set free 0 }
    }
    if {$free} { dict lappend pool [dict get $spare_types $master] $inst }
}
foreach type [dict keys $spare_types] { set type [dict get $spare_types $type]; if {![dict exists $pool $type]} { dict set pool $type {} } }
# a broken copy for the stage's own fault test: no unused spare flop left
if {[info exists ::env(SPARE_CHANGE_INJECT)] && $::env(SPARE_CHANGE_INJECT) ne ""} {
    if {$::env(SPARE_CHANGE_INJECT) ne "no_ff"} { fail "unknown fault $::env(SPARE_CHANGE_INJECT)" }
    dict set pool ff {}
    puts "spare-change: fault no_ff, every spare flop taken out of the pool"
}
puts "spare-change: unused spares [join [lmap {type insts} $pool { string cat $type " " [llength $insts] }] {, }]"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest unused spare of a type to the mean place of the anchors, within
# the reach; its inputs leave their tie net and take the given nets
set spare_reach_um 120
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc use_spare {types label anchors pins {reach_um ""}} {
    set sx 0; set sy 0
    foreach anchor $anchors { lassign [centre $anchor] x y; incr sx $x; incr sy $y }
    return [use_spare_at $types $label [expr {$sx / [llength $anchors]}] [expr {$sy / [llength $anchors]}] $pins $reach_um]
}

# 1 when an unused spare of one of the types lies within the reach
proc spare_within {types ax ay reach_um} {
    foreach type $types {
        foreach inst [dict get $::pool $type] {
            lassign [centre $inst] x y
            if {abs($x - $ax) + abs($y - $ay) <= $reach_um * $::dbu} { return 1 }
        }
    }
    return 0
}

proc use_spare_at {types label ax ay pins {reach_um ""}} {
    if {$reach_um eq ""} { set reach_um $::spare_reach_um }
    # the first type in the list that has a spare within the reach
    set reach [expr {$reach_um * $::dbu}]
    foreach type $types {
        set best ""; set best_distance ""
        foreach inst [dict get $::pool $type] {
            lassign [centre $inst] x y
            set distance [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
        }
        if {$best ne "" && $best_distance <= $reach} break
    }
    if {$best eq "" || $best_distance > $reach} {
        fail "no unused spare [join $types { or }] within $reach_um um of $label's place"
    }
    dict set ::pool $type [lsearch -all -inline -not -exact [dict get $::pool $type] $best]
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low_* [[$iterm getNet] getName]]} {
            touch [$iterm getNet]
            edit_pin $iterm ""
        }
    }
    foreach {pin net} $pins {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} { fail "[[$best getMaster] getName] has no pin $pin" }
        edit_pin $iterm $net
        touch $net
    }
    lappend ::new_insts $best
    lappend ::used [list $label [$best getName] $type [format %.1f [expr {double($best_distance) / $::dbu}]]]
    puts [format "spare-change: %s is %s (%s), %.1f um from its loads' mean" $label [$best getName] $type [expr {double($best_distance) / $::dbu}]]
    return $best
}

proc split_loads {old_net new_net keep_test name} {
    foreach iterm [loads_of $old_net] {
        if {[$iterm getInst] ni $::new_insts} { move_pin $iterm $new_net }
    }
    set moved 0
    set kept 0
    set inverted NULL
    foreach leaf [leaves $new_net] {
        lassign $leaf iterm polarity
        set verdict [{*}$keep_test $iterm]
        if {$verdict eq "mixed"} { fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] feeds both sides of $name" }
        if {$verdict eq "move"} { incr moved; continue }
        incr kept
        if {$polarity > 0} {
            move_pin $iterm $old_net
        } else {
            if {$inverted eq "NULL"} {
                set inverted [new_net "${name}_kept_n"]
                use_spare inv2 "${name}_kept_inv" [list [$iterm getInst]] [list A $old_net Y $inverted]
            }
            move_pin $iterm $inverted
        }
    }
    if {$moved == 0} { fail "no load of [$old_net getName] moves to $name" }
    puts "spare-change: $name takes $moved loads of [string map {\\ {}} [$old_net getName]], $kept stay"
}

# every cell, fill included, by its object: master, place and orientation
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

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
        puts [format "spare-change: %s %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts "spare-change: $label K in-row loop slack at $::slow_corner [in_row_slack $::slow_corner error_q] ns"
    puts "spare-change: $label K in-row weight path slack at $::slow_corner [in_row_slack $::slow_corner $::late_weight_register] ns"
}

set late_colorant u_colorant_3
set late_round_register u_regs.weight_round
set late_lanes {0 1 2 3}
set late_round_address 0x168
set late_weight_register gen_slot?0?.in_row_weight
if {[llength [get_cells -quiet "$late_colorant.gen_four_rows.gen_lane?0?.u_lane.$late_weight_register*"]] == 0} {
    set late_weight_register gen_slot?0?.weight_active
}

foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(BASE_SPEF_DIR)/hpv_top.$corner.spef
}
timing_lines before
scan_enable_free
set base_slews [sta::max_slew_violation_count]
set base_caps [sta::max_capacitance_violation_count]
function_mode
puts "spare-change: before $base_slews slew and $base_caps capacitance misses, the scan enable free"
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
proc antenna_nets {} {
    set count [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
    set nets {}
    set report [open $::env(STAGE_DIR)/antenna.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $report
    if {$count > 0 && [llength $nets] == 0} { fail "$count antenna misses, but no net in the report" }
    return [lsort -unique $nets]
}
set base_nets [dict create]
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }
set base_antennas [antenna_nets]
puts "spare-change: the base's own check finds [llength $base_antennas] nets over the antenna ratio: [join $base_antennas {, }]"

# the new register's name as the patched netlist has it
set round_name ""
set netlist [open $::env(ECO_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s} $line -> master name]
        && ($name eq $late_round_register || [string first "$late_round_register\$" $name] == 0)} {
        set round_name $name
        break
    }
}
close $netlist
if {$round_name eq ""} { fail "the patched netlist has no register $late_round_register" }

set weight_q {}
for {set bit 0} {$bit < 20} {incr bit} { lappend weight_q [register "u_regs.g_ink\[3\].weight_q\[$bit\]"] }
proc common_net {insts pins} {
    set count [dict create]
    foreach inst $insts {
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict incr count [[$iterm getNet] getName]
                break
            }
        }
    }
    if {[dict size $count] == 0} { fail "no K weight flop has a net on [join $pins { or }]" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    return [$::block findNet $best]
}
set weight_clock [common_net $weight_q CLK]
set weight_reset [common_net $weight_q {RESET_B SET_B}]
if {[$weight_clock getSigType] ne "CLOCK"} { fail "the K weight flops' clock net [$weight_clock getName] is not a clock net" }
set sum_x 0
set sum_y 0
foreach inst $weight_q { lassign [centre $inst] x y; incr sum_x $x; incr sum_y $y }
set weight_x [expr {$sum_x / [llength $weight_q]}]
set weight_y [expr {$sum_y / [llength $weight_q]}]

proc copies {net} {
    set found [list $net]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[repeater $inst] == 1 && [repeater_output $inst] ne "NULL"} {
            lappend found {*}[copies [repeater_output $inst]]
        } elseif {[repeater $inst] == -1 && [repeater_output $inst] ne "NULL"} {
            foreach inner [loads_of [repeater_output $inst]] {
                set second [$inner getInst]
                if {[repeater $second] == -1 && [repeater_output $second] ne "NULL"} {
                    lappend found {*}[copies [repeater_output $second]]
                }
            }
        }
    }
    return $found
}
set data_source [pin_net [register "u_ahb_bridge.req_wdata\[7\]"] Q]
set round_data ""
set best_distance ""
foreach net [copies $data_source] {
    foreach iterm [loads_of $net] {
        if {[repeater [$iterm getInst]] != 0} continue
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - $weight_x) + abs($y - $weight_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set round_data $net
        }
    }
}
if {$round_data eq ""} { fail "req_wdata\[7\] reaches no register" }

set chain_next ""
foreach inst $weight_q {
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL"} continue
    set driver [driver_of $scan_in]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        set chain_next $inst
        break
    }
}
if {$chain_next eq ""} { fail "no K weight flop has a flop before it on its chain" }
set scan_enable [pin_net $chain_next SCE]
set scan_in [pin_net $chain_next SCD]

# RND: a spare scan flop on the K staging flops' own leaf net, with their
# reset, on the chain before chain_next; it takes the register's name
set round_net [new_net [escape [regsub {\$.*} $round_name {}]]]
set round_flop [use_spare ff RND $weight_q [list D $round_data CLK $weight_clock RESET_B $weight_reset SCE $scan_enable SCD $scan_in Q $round_net]]
move_pin [$chain_next findITerm SCD] $round_net
# the spare keeps its name, so that no cell is added or removed by name; the
# change's listing pairs it with the register of the patched netlist
set spare_flop_name [$round_flop getName]
puts "spare-change: $spare_flop_name is register $round_name, on clock [$weight_clock getName], scan before [string map {\\ {}} [$chain_next getName]]"

# K wr field bit 4 as sent to the lanes: wr[4] | (round & |wr[3:0]), as
# two NOR2, a NAND2, an AOI21 and an inverter
set wr {}
foreach bit {0 1 2 3 4} { lappend wr [pin_net [lindex $weight_q $bit] Q] }
set wr_flops [lrange $weight_q 0 4]
set wr_low01 [new_net late_wr_zero01_out]
use_spare nor2 late_wr_zero01 $wr_flops [list A [lindex $wr 0] B [lindex $wr 1] Y $wr_low01]
set wr_low23 [new_net late_wr_zero23_out]
use_spare nor2 late_wr_zero23 $wr_flops [list A [lindex $wr 2] B [lindex $wr 3] Y $wr_low23]
set wr_any [new_net late_wr_any_out]
use_spare nand2 late_wr_any $wr_flops [list A $wr_low01 B $wr_low23 Y $wr_any]
set wr_code_n [new_net late_wr_code4_n_out]
use_spare aoi21 late_wr_code_n $wr_flops [list A1 $round_net A2 $wr_any B1 [lindex $wr 4] Y $wr_code_n]
set wr_code [new_net late_wr_code4_out]
use_spare inv2 late_wr_code $wr_flops [list A $wr_code_n Y $wr_code]

proc to_lanes {iterm} {
    set lanes 0
    set other 0
    foreach end [endpoints $iterm] {
        if {[string match "$::late_colorant.*" $end]} { incr lanes } else { incr other }
    }
    if {$lanes && $other} { return mixed }
    return [expr {$lanes ? "move" : "keep"}]
}
split_loads [lindex $wr 4] $wr_code to_lanes late_wr_code4

# read-back of WEIGHT[3] bit 7: the old value, or RND at the K weight
# address. The address decode is NAND2 and NOR2 pairs, by the address flops.
set address [expr {$late_round_address >> 2}]
set ones {}
set zeros {}
set address_flops {}
for {set bit 2} {$bit <= 11} {incr bit} {
    set flop [register "u_ahb_bridge.req_addr\[$bit\]"]
    lappend address_flops $flop
    if {($address >> ($bit - 2)) & 1} { lappend ones [pin_net $flop Q] } else { lappend zeros [pin_net $flop Q] }
}
if {[llength $ones] != 4 || [llength $zeros] != 6} { fail "the decode is written for 4 ones and 6 zeros in the K weight address" }
set p [new_net late_read_ones01_n]
use_spare nand2 late_read_ones01 $address_flops [list A [lindex $ones 0] B [lindex $ones 1] Y $p]
set q [new_net late_read_ones23_n]
use_spare nand2 late_read_ones23 $address_flops [list A [lindex $ones 2] B [lindex $ones 3] Y $q]
set all_ones [new_net late_read_ones]
use_spare nor2 late_read_ones $address_flops [list A $p B $q Y $all_ones]
set zero_terms {}
foreach {a b} $zeros index {0 1 2} {
    set term [new_net late_read_zeros$index]
    use_spare nor2 late_read_zeros$index $address_flops [list A $a B $b Y $term]
    lappend zero_terms $term
}
set u [new_net late_read_zeros01_n]
use_spare nand2 late_read_zeros01_n $address_flops [list A [lindex $zero_terms 0] B [lindex $zero_terms 1] Y $u]
set v [new_net late_read_rest_n]
use_spare nand2 late_read_rest_n $address_flops [list A $all_ones B [lindex $zero_terms 2] Y $v]
set hit [new_net late_read_hit_out]
use_spare nor2 late_read_hit $address_flops [list A $u B $v Y $hit]
set read_flop [register "u_regs.ack_rdata\[7\]"]
set read_old [pin_net $read_flop D]
set read_new_n [new_net late_read_bit7_n]
use_spare aoi21 late_read_bit7_n [list $read_flop] [list A1 $round_net A2 $hit B1 $read_old Y $read_new_n]
set read_new [new_net late_read_bit7_out]
use_spare inv2 late_read_bit7 [list $read_flop] [list A $read_new_n Y $read_new]
move_pin [$read_flop findITerm D] $read_new

proc in_loop {iterm} {
    set keep 0
    set move 0
    if {[[$iterm getMTerm] getName] eq "SCD"} { return keep }
    foreach end [endpoints $iterm] {
        if {[string first "$::own_flop/" $end] == 0 || [string match */SCD $end]} { incr keep } else { incr move }
    }
    if {$keep && $move} { return mixed }
    return [expr {$move ? "move" : "keep"}]
}

# K lanes: decode of the active wr code from spares in the lane's region;
# the carry leaves the lane's spare tie for the rounding signal
foreach lane $late_lanes {
    set prefix "$late_colorant.gen_four_rows.gen_lane\[$lane\].u_lane"
    set code {}
    foreach bit {0 1 2 3 4} { lappend code [pin_net [register "$prefix.gen_slot\[0\].weight_active\[$bit\]"] Q] }
    set code_flops {}
    foreach bit {0 1 2 3 4} { lappend code_flops [register "$prefix.gen_slot\[0\].weight_active\[$bit\]"] }
    set code_flop [[driver_of [lindex $code 4]] getInst]
    set own [string map {\\ {}} [$code_flop getName]]

    set low_zero [new_net late_lane${lane}_zero01_out]
    use_spare nor2 late_lane${lane}_zero01 $code_flops [list A [lindex $code 0] B [lindex $code 1] Y $low_zero]
    set high_zero [new_net late_lane${lane}_zero23_out]
    use_spare nor2 late_lane${lane}_zero23 $code_flops [list A [lindex $code 2] B [lindex $code 3] Y $high_zero]
    set code4_n [new_net late_lane${lane}_code4_n]
    use_spare inv2 late_lane${lane}_code4_n $code_flops [list A [lindex $code 4] Y $code4_n]
    set round [new_net late_lane${lane}_round_out]
    use_spare aoi21 late_lane${lane}_round $code_flops [list A1 $low_zero A2 $high_zero B1 $code4_n Y $round]
    set low_any [new_net late_lane${lane}_low_any]
    use_spare nand2 late_lane${lane}_low_any $code_flops [list A $low_zero B $high_zero Y $low_any]
    set weight4 [new_net late_lane${lane}_weight4_out]
    use_spare nor2 late_lane${lane}_weight4 $code_flops [list A $low_any B $code4_n Y $weight4]

    # the lane's spare tie: its low output feeds only the carry, which moves
    set ties {}
    foreach key [dict keys $by_name "[glob_quote $prefix].*"] {
        set inst [dict get $by_name $key]
        if {[[$inst getMaster] getName] eq $tie_master} { lappend ties $inst }
    }
    if {[llength $ties] != 1} { fail "lane $lane has [llength $ties] tie cells" }
    set tie [lindex $ties 0]
    set low [pin_net $tie LO]
    set carry_loads [loads_of $low]
    if {[llength $carry_loads] == 0} { fail "lane $lane's tie drives nothing" }
    foreach iterm $carry_loads { move_pin $iterm $round }
    puts "spare-change: lane $lane tie [string map {\\ {}} [$tie getName]] gives [llength $carry_loads] carry loads to round, and stays"

    set ::own_flop $own
    split_loads [lindex $code 4] $weight4 in_loop late_lane${lane}_weight4
}

# the change's own constraints from here on
proc function_mode {} {
    read_sdc $::env(ECO_CONSTRAINTS)/func.sdc
    set_propagated_clock [all_clocks]
}
function_mode
global_connect

# Only the changed nets lose their wires and are routed; every other net is
# held. A held net is made special for the routing alone, with its shapes
# copied as special wires and its own wire detached, so that the global and
# detailed routers see it as fixed metal and route nothing else; after the
# routing its special wires go and its own wire is attached again, unchanged.
# Antennas are cured with metal bridges alone, so that the router adds no
# diode. A router marker that names a changed net stops the stage; markers
# between held nets and obstructions are the base's own and are counted.
proc hold_nets {} {
    set shape [odb::new_dbShape]
    set itr [odb::new_dbWireShapeItr]
    set held {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $::changed_nets [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $itr begin $wire
            while {[$itr next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            $wire detach
        }
        $net setSpecial
        lappend held [list $net $wire]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $itr
    return $held
}

proc release_nets {held} {
    foreach item $held {
        lassign $item net wire
        $net destroySWires
        $net clearSpecial
        if {$wire ne "NULL"} { $wire attach $net }
    }
}

proc reroute {} {
    set ::all_changed [dict merge $::all_changed $::changed_nets]
    foreach net [dict values $::changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set held [hold_nets]
    puts "spare-change: [llength $held] nets held, [dict size $::changed_nets] routed"
    # the global route's overflow in tracks on each layer, the held nets'
    # metal taken as blockage
    set overflow [global_route_overflow $::env(STAGE_DIR)/congestion.rpt]
    if {[dict size $overflow] == 0} { fail "no overflow figures in the global route's report" }
    puts "spare-change: global route overflow [join [lmap {layer tracks} $overflow { expr {"$layer $tracks"} }] {, }]"
    if {[tcl::mathop::+ {*}[dict values $overflow]] > 0} { fail "the changed nets overflow the global route" }
    detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas
    release_nets $held
    set ::rerouted [expr {$::rerouted + [dict size $::changed_nets]}]
    set report [open $::env(STAGE_DIR)/drc.rpt]
    set held_markers 0
    while {[gets $report line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [dict exists $::all_changed [escape $name]]} {
                fail "a router marker names the changed net $name: $line"
            }
            if {[regexp {^net:(.+)$} $source -> name] && [dict exists $::all_changed $name]} {
                fail "a router marker names the changed net $name: $line"
            }
        }
        incr held_markers
    }
    close $report
    puts "spare-change: router markers on held nets and obstructions only: $held_markers"
}
set rerouted 0
set all_changed $changed_nets
reroute

proc extract_both {} {
    foreach corner [list $::slow_corner $::fast_corner] rules {max min} {
        extract_parasitics -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(STAGE_DIR)/change.$corner.spef
        read_spef -corner $corner $::env(STAGE_DIR)/change.$corner.spef
    }
}

# pins over their slew or capacitance limit, the scan enable free
proc limit_misses {} {
    scan_enable_free
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    function_mode
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend pins $pin
            puts "spare-change: limit miss [string trim $line]"
        }
    }
    return [lsort -unique $pins]
}


# A changed net over its limits gets a spare buffer by its driver, which
# takes the loads more than 25 um away; a net over the antenna ratio gets the
# nearest spare diode on a gate input. Both from the plan's spares only.
# Slew is repaired down to 0.45 ns, 10% under the constraints' 0.5 ns,
# because sign-off's extraction read 0.526 ns on a net of a spare aoi21 that
# this extraction held under 0.5 ns; the count after the rounds is taken at
# the constraints' limit again.
set repair_rounds 8
set_max_transition 0.45 [current_design]
set base_miss_pins {}
for {set round 1} {$round <= $repair_rounds} {incr round} {
    extract_both
    set misses {}
    foreach pin [limit_misses] {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} continue
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[dict exists $all_changed [$net getName]]} { dict set misses [$net getName] $net }
    }
    set antennas {}
    foreach name [antenna_nets] { if {$name ni $base_antennas} { lappend antennas $name } }
    puts "spare-change: round $round, [dict size $misses] changed nets over slew or capacitance limits, [llength $antennas] over the antenna ratio"
    if {[dict size $misses] + [llength $antennas] == 0} break
    if {$round == $repair_rounds} break
    set changed_nets [dict create]
    dict for {name net} $misses {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        lassign [centre $driver_inst] dx dy
        # a base net gives its new loads (the spares') to the buffer, by the
        # driver; a new net its loads beyond 25 um, to a buffer up to 150 um
        # along the way to them
        set far {}
        if {[dict exists $base_nets $name]} {
            foreach load [loads_of $net] { if {[$load getInst] in $new_insts} { lappend far $load } }
        } else {
            # the farthest load and those within 200 um of it, when it is
            # more than 25 um from the driver: loads in other directions stay
            set farthest ""; set farthest_distance 0
            foreach load [loads_of $net] {
                lassign [centre [$load getInst]] x y
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance > $farthest_distance} { set farthest $load; set farthest_distance $distance }
            }
            if {$farthest ne "" && $farthest_distance > 25 * $dbu} {
                lassign [centre [$farthest getInst]] ex ey
                foreach load [loads_of $net] {
                    lassign [centre [$load getInst]] x y
                    if {abs($x - $ex) + abs($y - $ey) <= 200 * $dbu} { lappend far $load }
                }
            }
        }
        if {[llength $far] == 0} { set far [loads_of $net] }
        set fx 0; set fy 0
        foreach load $far { lassign [centre [$load getInst]] x y; incr fx $x; incr fy $y }
        set fx [expr {$fx / [llength $far]}]
        set fy [expr {$fy / [llength $far]}]
        set span [expr {abs($fx - $dx) + abs($fy - $dy)}]
        if {![dict exists $base_nets $name] && $span >= 400 * $dbu} {
            # a long new net, 400 um or more, so at least one hop: a chain
            # of spare buffers about every 300 um on
            # the way from the driver to its far loads, each the nearest to
            # its waypoint within 150 um. Where the grid leaves no spare
            # buffer that near (the grid bound is missed at the top edge of
            # the right-hand block), the nearest within 300 um is taken and
            # the next round's slew check judges the longer hop.
            set source $net
            set hops [expr {int(($span - 100 * $dbu) / (300 * $dbu))}]
            for {set hop 1} {$hop <= $hops} {incr hop} {
                set t [expr {double($hop) * 300 * $dbu / $span}]
                set bx [expr {round($dx + $t * ($fx - $dx))}]
                set by [expr {round($dy + $t * ($fy - $dy))}]
                set hop_reach [expr {[spare_within {buf4 buf2} $bx $by 150] ? 150 : 300}]
                set buffered [new_net "late_buffered_[llength $used]"]
                use_spare_at {buf4 buf2} "buffer $hop of $hops on [string map {\\ {}} $name]" $bx $by [list A $source X $buffered] $hop_reach
                dict set all_changed [$buffered getName] $buffered
                set source $buffered
            }
            foreach load $far { move_pin $load $source }
            continue
        }
        # A base net with no spare buffer by its driver gives its new loads
        # to a spare inverter by them, fed from an inverter of the base on
        # that net. A weak driver, such as a scan flop, then keeps its own
        # wire, and the base's inverter drives the long branch.
        if {[dict exists $base_nets $name] && ![spare_within {buf4 buf2} $dx $dy 60]} {
            set base_inverter ""
            foreach load [loads_of $net] {
                set inst [$load getInst]
                if {$inst ni $new_insts && [repeater $inst] == -1 && [repeater_output $inst] ne "NULL"} {
                    set base_inverter $inst
                    break
                }
            }
            if {$base_inverter ne "" && [spare_within {inv4 inv2} $fx $fy 60]} {
                set inverted [repeater_output $base_inverter]
                set restored [new_net "late_restored_[llength $used]"]
                use_spare_at {inv4 inv2} "inverter of [string map {\\ {}} $name] after [$base_inverter getName]" $fx $fy [list A $inverted Y $restored] 60
                foreach load $far { move_pin $load $restored }
                dict set all_changed [$inverted getName] $inverted
                dict set all_changed [$restored getName] $restored
                continue
            }
        }
        set step [expr {[dict exists $base_nets $name] ? 0.0 : min(0.5, 150.0 * $dbu / max($span, 1))}]
        set bx [expr {round($dx + $step * ($fx - $dx))}]
        set by [expr {round($dy + $step * ($fy - $dy))}]
        # by the driver of a base net, the nearest spare buffer of either
        # drive within 60 um, else a buf4 up to 200 um away
        set reach 200
        set types {buf4 buf2}
        if {[dict exists $base_nets $name] && [spare_within {buf4 buf2} $bx $by 60]} { set reach 60 }
        set buffered [new_net "late_buffered_[llength $used]"]
        use_spare_at $types "buffer of [string map {\\ {}} $name]" $bx $by [list A $net X $buffered] $reach
        foreach load $far { move_pin $load $buffered }
        dict set all_changed [$buffered getName] $buffered
    }
    foreach name $antennas {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail "no net $name" }
        set gates [lmap load [loads_of $net] { $load getInst }]
        if {[llength $gates] == 0} { fail "antenna net $name has no gate" }
        use_spare diode "diode of [string map {\\ {}} $name]" $gates [list DIODE $net] 400
        dict set all_changed $name $net
    }
    global_connect
    reroute
}
set antennas 0
foreach name [antenna_nets] { if {$name ni $base_antennas} { incr antennas } }
puts "spare-change: $antennas nets over the antenna ratio that were not in the base"

# the change against the base: by object, fill included
set added 0; set resized 0; set moved 0; set removed 0
set final_cells [snapshot]
dict for {id base} $base_cells {
    if {![dict exists $final_cells $id]} { incr removed; continue }
    set now [dict get $final_cells $id]
    if {[lindex $now 0] ne [lindex $base 0]} { incr resized }
    if {[lrange $now 1 3] ne [lrange $base 1 3]} { incr moved }
}
dict for {id now} $final_cells { if {![dict exists $base_cells $id]} { incr added } }
foreach {figure value} [list "cells added" $added "cells resized" $resized "cells moved" $moved "cells removed" $removed "nets rerouted" $rerouted "spares used" [llength $used]] {
    puts "spare-change: $figure $value"
}
if {[pin_shapes] ne $base_pins} { fail "the pins changed" }
if {$added + $resized + $moved + $removed > 0} { fail "cells added, resized, moved or removed" }
check_placement

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $fill_masters $::env(STAGE_DIR)/final.v
write_sdc -map_hpins $::env(STAGE_DIR)/final.sdc

foreach corner [list $slow_corner $fast_corner] rules {max min} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(STAGE_DIR)/hpv_top.$corner.spef
    read_spef -corner $corner $::env(STAGE_DIR)/hpv_top.$corner.spef
}
timing_lines after
proc new_pins {} {
    set pins {}
    foreach inst $::new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend pins [sta::db_to_sta_pin $iterm] }
        }
    }
    return $pins
}
proc worst_through {pins delay corner} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -through $pins -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [format %.3f $worst]
}
set worst_setup ""
set_max_transition 0.5 [current_design]
set worst_hold ""
foreach corner [list $slow_corner $fast_corner] {
    set setup [worst_through [new_pins] max $corner]
    set hold [worst_through [new_pins] min $corner]
    puts "spare-change: after $corner through the changed cells setup $setup ns, hold $hold ns"
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
scan_enable_free
set slews [expr {max(0, [sta::max_slew_violation_count] - $base_slews)}]
set caps [expr {max(0, [sta::max_capacitance_violation_count] - $base_caps)}]
report_check_types -max_slew -max_capacitance -violators
function_mode
puts "spare-change: $slews slew and $caps capacitance misses over the base's"

# the RND flop's clock arrival against its leaf's mean
set arrivals {}
foreach inst [concat $weight_q [list $round_flop]] {
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
    lappend arrivals [get_property $pin arrival_max_rise]
}
set leaf_mean [expr {([tcl::mathop::+ {*}[lrange $arrivals 0 end-1]]) / 20.0}]
puts [format "spare-change: RND clock arrival at %s %.3f ns, the K staging leaf's mean %.3f ns" $slow_corner [lindex $arrivals end] $leaf_mean]
foreach item $used { puts "spare-change: used [join $item { }] um" }
# the used spares and the changed nets, for the picture of the change
set listing [open $::env(STAGE_DIR)/change_objects.txt w]
foreach inst $new_insts { puts $listing "inst [$inst getName]" }
puts $listing "register $spare_flop_name $round_name"
foreach name [lsort [dict keys $all_changed]] { puts $listing "net $name" }
close $listing
foreach corner [list $slow_corner $fast_corner] {
    report_checks -path_delay max -scenes $corner -through [new_pins] -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -through [new_pins] -format end -group_path_count 5
}
report_checks -path_delay max -scenes $slow_corner -through [new_pins] -fields {slew cap fanout} -digits 3
if {$antennas + $slews + $caps > 0 || $worst_setup < 0 || $worst_hold < 0} { write_db $::env(STAGE_DIR)/failed.odb }
if {$antennas > 0} { fail "$antennas nets over the antenna ratio, and no repair adds a cell here" }
if {$slews + $caps > 0} { fail "$slews slew and $caps capacitance misses on the changed nets" }
if {$worst_setup < 0} { fail "a changed path misses setup by [expr {-$worst_setup}] ns" }
if {$worst_hold < 0} { fail "a changed path misses hold by [expr {-$worst_hold}] ns" }
puts "spare-change: done"
