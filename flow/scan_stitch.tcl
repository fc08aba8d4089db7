# eight core scan chains and the fabric chain on bit 8, by location
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop or port behind a net, through buffers and inverters
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return port }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return none }
        set master [[$driver getMaster] getName]
        if {![regexp {__(buf|inv|clkbuf|clkinv)_} $master]} { return $driver }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return none
}

set fabric {}
foreach cell [all_registers -clock fabric_clk -cells] { dict set fabric [[sta::sta_to_db_inst $cell] getName] 1 }

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![regexp {__s(df|edf)} [[$inst getMaster] getName]]} continue
    if {[dict exists $fabric [$inst getName]]} {
        lappend fabric_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# a synchroniser's first stage samples the other domain or a constant. A chain
# never ends there, since its output would reach a port without a second stage.
set first_stages {}
foreach inst [concat $core_flops $fabric_flops] {
    set own [dict exists $fabric [$inst getName]]
    set origin [source_of [[$inst findITerm D] getNet]]
    if {$origin eq "none"} {
        dict set first_stages [$inst getName] 1
    } elseif {$origin ne "port" && [regexp {__s(df|edf)} [[$origin getMaster] getName]] && [dict exists $fabric [$origin getName]] != $own} {
        dict set first_stages [$inst getName] 1
    } elseif {$origin ne "port" && [[$origin getMaster] getName] eq $tie_master} {
        dict set first_stages [$inst getName] 1
    }
}

# up one half of a stripe and down the other, in bands, so both ends are at the bottom
proc snake {flops} {
    set placed {}
    foreach inst $flops { lappend placed [concat [center $inst] [list $inst]] }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set band [expr {round(20.0 * $::dbu)}]
        set banded {}
        foreach item $part { lappend banded [concat [expr {[lindex $item 1] / $band}] $item] }
        set banded [lsort -integer -index 0 [lsort -integer -index 1 $banded]]
        if {$direction eq "down"} { set banded [lreverse $banded] }
        set rows [dict create]
        foreach item $banded { dict lappend rows [lindex $item 0] [lindex $item end] }
        set flip 0
        dict for {row members} $rows {
            if {$flip} { set members [lreverse $members] }
            lappend order {*}$members
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# a chain also never ends on a flop that drives a port, which would join two ports
proc end_clear {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        set output [[$inst findITerm Q] getNet]
        if {[dict exists $::first_stages [$inst getName]]} continue
        if {$output ne "NULL" && [llength [$output getBTerms]] > 0} continue
        break
    }
    if {$index < 0} { error "no flop of the chain can end it" }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

proc stitch {chain bit} {
    set block $::block
    set previous [$block findNet "dft_scan_in\[$bit\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # the output port leaves its tie-off for the last flop
    set port [$block findBTerm "dft_scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] { if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# core flops in stripes of equal count across the die
set ranked {}
foreach inst $core_flops { lappend ranked [concat [center $inst] [list $inst]] }
set ranked [lsort -integer -index 0 $ranked]
set total [llength $ranked]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set members [lmap item [lrange $ranked $first $last] { lindex $item end }]
    set order [end_clear [snake $members]]
    stitch $order $chain
    lappend lengths [llength $order]
}
set order [end_clear [snake $fabric_flops]]
stitch $order $core_chains
lappend lengths [llength $order]
puts "scan: chains of [join $lengths {, }] flops, [dict size $first_stages] flops that sample another domain or a constant kept off the chain ends"

# one level of a buffer tree, clustered by place: the sinks are sorted into
# vertical stripes and cut into groups of at most `fanout` along each stripe;
# each group gets a buffer at its centre. Returns the new buffers' inputs.
proc tree_level {sinks level prefix leaf trunk fanout} {
    set block $::block
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf : $trunk}]]
    set placed {}
    foreach iterm $sinks {
        lassign [center [$iterm getInst]] x y
        lappend placed [list $x $y $iterm]
    }
    set groups [expr {([llength $placed] + $fanout - 1) / $fanout}]
    set stripes [expr {max(1, round(sqrt($groups)))}]
    set placed [lsort -integer -index 0 $placed]
    set per_stripe [expr {([llength $placed] + $stripes - 1) / $stripes}]
    set inputs {}
    set index 0
    for {set first 0} {$first < [llength $placed]} {incr first $per_stripe} {
        set stripe [lsort -integer -index 1 [lrange $placed $first [expr {$first + $per_stripe - 1}]]]
        for {set start 0} {$start < [llength $stripe]} {incr start $fanout} {
            set members [lrange $stripe $start [expr {$start + $fanout - 1}]]
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr index
        }
    }
    return $inputs
}

# a whole tree from the sinks up to the root net; returns its depth
proc buffer_tree {sinks root prefix leaf trunk fanout} {
    set level 0
    while {[llength $sinks] > $fanout} {
        set sinks [tree_level $sinks $level $prefix $leaf $trunk $fanout]
        incr level
    }
    foreach iterm $sinks { $iterm connect $root }
    return $level
}

# test enable tree, from the flops up to the port
set sinks {}
foreach inst [concat $core_flops $fabric_flops] { lappend sinks [$inst findITerm SCE] }
set level [buffer_tree $sinks [$block findNet dft_scan_en] scan_enable $enable_leaf_buffer $enable_trunk_buffer $enable_fanout]
global_connect
puts "scan: test enable tree of $level levels"

# reset trees. Synthesis leaves each reset synchroniser's output mux driving
# one buffer that fans out to every asynchronous set and reset pin of its
# domain; repaired for slew alone, that net became a chain of some forty
# buffers across the die. The synthesis buffers go, and a tree clustered by
# place takes their sinks, fed from the mux.
proc reset_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf)_} $master]} {
            set out [[$inst findITerm X] getNet]
            set sinks [concat $sinks [reset_sinks $out]]
            foreach pin [$inst getITerms] { if {[$pin getSigType] eq "SIGNAL"} { $pin disconnect } }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
foreach domain {core fabric} {
    set stage2 ""
    foreach inst [$block getInsts] {
        if {[string match "u_${domain}_reset.stage2*" [$inst getName]]} { set stage2 $inst }
    }
    if {$stage2 eq ""} { error "reset tree: no second stage in u_${domain}_reset" }
    set root ""
    foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match *__mux2_* [[$inst getMaster] getName]]} { set root [[$inst findITerm X] getNet] }
    }
    if {$root eq ""} { error "reset tree: no bypass mux after u_${domain}_reset" }
    set sinks [reset_sinks $root]
    set level [buffer_tree $sinks $root ${domain}_reset $reset_leaf_buffer $reset_trunk_buffer $reset_fanout]
    puts "scan: $domain reset tree of $level levels over [llength $sinks] pins"
}
global_connect
