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

# Move the loads of old_net but the new cells' to new_net, then give back
# the leaves that keep the old signal, through an inverter of their own where
# they took it inverted. A leaf whose cone mixes kept and moved ends fails.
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
        set from [$iterm getNet]
        if {$polarity > 0} {
            move_pin $iterm $old_net
        } else {
            if {$inverted eq "NULL"} {
                set inverted [new_net "${name}_kept_n"]
                new_cell sky130_fd_sc_hd__inv_2 "${name}_kept_inv" [list A $old_net Y $inverted] [[[driver_of $old_net] getInst] getGroup]
            }
            move_pin $iterm $inverted
        }
        prune $from
    }
    if {$moved == 0} { fail "no load of [$old_net getName] moves to $name" }
    puts "late: $name takes $moved loads of [string map {\\ {}} [$old_net getName]], $kept stay"
}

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
set late_round_register u_regs.weight_round
set late_lanes {0 1 2 3}
set late_round_address 0x168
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

# the new register takes its name from the patched netlist
set round_name ""
set netlist [open $::env(ECO_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s} $line -> master name]
        && ($name eq $late_round_register || [string first "$late_round_register\$" $name] == 0)} {
        set round_master $master
        set round_name $name
        break
    }
}
close $netlist
if {$round_name eq ""} { fail "the patched netlist has no register $late_round_register" }
source flow/scan.tcl
set round_master [scan_twin $round_master]
if {$round_master eq ""} { fail "$round_name is no flop" }

# register bank: K weight staging flops and their clock, reset and scan enable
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
set weight_reset [common_net $weight_q {RESET_B SET_B}]

# the K weight flops' place, for the nearest copy of req_wdata[7]
set sum_x 0
set sum_y 0
foreach inst $weight_q {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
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
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $weight_x) + abs($y - $weight_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set round_data $net
        }
    }
}
if {$round_data eq ""} { fail "req_wdata\[7\] reaches no register" }

# the chain is cut before the first K weight flop whose scan input comes
# straight from another flop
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

# the new flop is placed beside chain_next and joins that flop's clock
# leaf, not the leaf that most K weight flops share, which can lie far off
set weight_clock [pin_net $chain_next CLK]
if {[$weight_clock getSigType] ne "CLOCK"} { fail "the K weight flop's clock net [$weight_clock getName] is not a clock net" }

# the new flop, on the chain between the flop before chain_next and chain_next
set round_net [new_net [escape [regsub {\$.*} $round_name {}]]]
set round_flop [new_cell $round_master [escape $round_name] [list \
    D $round_data CLK $weight_clock RESET_B $weight_reset SCE $scan_enable SCD $scan_in Q $round_net] "" [list $chain_next]]
move_pin [$chain_next findITerm SCD] $round_net
puts "late: [string map {\\ {}} [$round_flop getName]] ($round_master) on clock [$weight_clock getName], scan before [string map {\\ {}} [$chain_next getName]]"

# K wr field bit 4 as sent to the lanes: wr[4] | (round & |wr[3:0])
set wr {}
foreach bit {0 1 2 3 4} { lappend wr [pin_net [lindex $weight_q $bit] Q] }
set wr_any [new_net late_wr_any_out]
set wr_flop [lindex $weight_q 4]
new_cell sky130_fd_sc_hd__or4_1 late_wr_or [list A [lindex $wr 0] B [lindex $wr 1] C [lindex $wr 2] D [lindex $wr 3] X $wr_any] "" [list $wr_flop]
set wr_code [new_net late_wr_code4_out]
new_cell sky130_fd_sc_hd__a21o_2 late_wr_code [list A1 $round_net A2 $wr_any B1 [lindex $wr 4] X $wr_code] "" [list $wr_flop]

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
# address; the decode sits by the address flops, the last gate by the flop
set address [expr {$late_round_address >> 2}]
set ones {}
set zeros {}
set address_flops {}
for {set bit 2} {$bit <= 11} {incr bit} {
    set flop [register "u_ahb_bridge.req_addr\[$bit\]"]
    lappend address_flops $flop
    if {($address >> ($bit - 2)) & 1} { lappend ones [pin_net $flop Q] } else { lappend zeros [pin_net $flop Q] }
}
set terms {}
foreach {kind nets} [list and $ones nor $zeros] {
    while {[llength $nets] > 0} {
        set part [lrange $nets 0 3]
        set nets [lrange $nets 4 end]
        set size [llength $part]
        set index [llength $terms]
        set term [new_net late_read_term${index}_out]
        if {$size == 1} {
            set pins [list A [lindex $part 0]]
            set master [expr {$kind eq "and" ? "sky130_fd_sc_hd__buf_1" : "sky130_fd_sc_hd__inv_1"}]
        } else {
            set pins {}
            foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] net $part { lappend pins $pin $net }
            set master sky130_fd_sc_hd__${kind}${size}_1
        }
        lappend pins [expr {$kind eq "and" ? "X" : "Y"}] $term
        new_cell $master late_read_term$index $pins "" $address_flops
        lappend terms $term
    }
}
if {[llength $terms] < 2 || [llength $terms] > 4} { fail "the address decode needs [llength $terms] terms" }
set hit [new_net late_read_hit_out]
set pins {}
foreach pin [lrange {A B C D} 0 [expr {[llength $terms] - 1}]] net $terms { lappend pins $pin $net }
new_cell sky130_fd_sc_hd__and[llength $terms]_4 late_read_hit [concat $pins [list X $hit]] "" $address_flops
set read_flop [register "u_regs.ack_rdata\[7\]"]
set read_old [pin_net $read_flop D]
set read_new [new_net late_read_bit7_out]
new_cell sky130_fd_sc_hd__a21o_2 late_read_bit7 [list A1 $round_net A2 $hit B1 $read_old X $read_new] "" [list $read_flop]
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

# K lanes: decode of the active wr code, carry from round, tie removed
set k_group [$block findGroup cluster_[string index $late_colorant end]]
if {$k_group eq "NULL"} { fail "no placement group for $late_colorant" }
foreach lane $late_lanes {
    set prefix "$late_colorant.gen_four_rows.gen_lane\[$lane\].u_lane"
    set code {}
    foreach bit {0 1 2 3 4} { lappend code [pin_net [register "$prefix.gen_slot\[0\].weight_active\[$bit\]"] Q] }
    set own [string map {\\ {}} [[[driver_of [lindex $code 4]] getInst] getName]]

    set code_flop [[driver_of [lindex $code 4]] getInst]
    # two-input stages only, since the weight bit is on the loop
    set low_zero [new_net late_lane${lane}_zero01_out]
    new_cell sky130_fd_sc_hd__nor2_2 late_lane${lane}_zero01 [list A [lindex $code 0] B [lindex $code 1] Y $low_zero] $k_group [list $code_flop]
    set high_zero [new_net late_lane${lane}_zero23_out]
    new_cell sky130_fd_sc_hd__nor2_2 late_lane${lane}_zero23 [list A [lindex $code 2] B [lindex $code 3] Y $high_zero] $k_group [list $code_flop]
    set round [new_net late_lane${lane}_round_out]
    set round_gate [new_cell sky130_fd_sc_hd__a21boi_2 late_lane${lane}_round [list A1 $low_zero A2 $high_zero B1_N [lindex $code 4] Y $round] $k_group]
    set weight4 [new_net late_lane${lane}_weight4_out]
    new_cell sky130_fd_sc_hd__and3_2 late_lane${lane}_weight4 [list A $low_zero B $high_zero C [lindex $code 4] X $weight4] $k_group [list $code_flop]

    # the tie's low output feeds only the carry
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
    dict set anchors $round_gate [lmap iterm $carry_loads { $iterm getInst }]
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch $net
            edit_pin $iterm ""
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset changed_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
    puts "late: lane $lane tie [string map {\\ {}} [$tie getName]] gives [llength $carry_loads] carry loads to round"
    $tie setDoNotTouch 0
    odb::dbInst_destroy $tie

    # weight bit 4 in the loop; the scan output and the flop's own hold stay
    set ::own_flop $own
    split_loads [lindex $code 4] $weight4 in_loop late_lane${lane}_weight4
}
puts "late: repeaters left without loads removed $pruned"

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
    # new cells on the K lanes' nets join the K cluster
    set changed_nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        if {![dict exists $before $name]} { lappend new_insts $inst }
        set in_cluster 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            touch $net
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[[$other getInst] getGroup] eq $k_group} { set in_cluster 1 }
            }
        }
        if {$in_cluster && [$inst getGroup] eq "NULL"} { $k_group addInst $inst }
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
