source flow/settings.tcl

# at most four threads beside other runs
set threads 4

if {[info exists ::env(SLACK_CORNERS)]} { set corners $::env(SLACK_CORNERS) }
source flow/corners.tcl

set build [expr {[info exists ::env(HPV_BUILD)] ? $::env(HPV_BUILD) : "build/hpv_fix"}]
set odb [expr {[info exists ::env(SLACK_ODB)] ? $::env(SLACK_ODB) : "$build/finish/final.odb"}]
set spef_dir [expr {[info exists ::env(SLACK_SPEF_DIR)] ? $::env(SLACK_SPEF_DIR) : "$build/finish"}]
set sdc [expr {[info exists ::env(SLACK_SDC)] ? $::env(SLACK_SDC) : "constraints/func.sdc"}]
set tsv [expr {[info exists ::env(SLACK_TSV)] ? $::env(SLACK_TSV) : "slack_endpoints.tsv"}]
set count [expr {[info exists ::env(SLACK_COUNT)] ? $::env(SLACK_COUNT) : 100}]

# timing as finish.tcl sets it up
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $spef_dir/hpv_top.$corner.spef
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc sram_pin {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    expr {[get_property [$pin instance] ref_name] eq $::sram_master}
}

# clock latency at a register's clock pin, from the arrival of the edge that launches its output
proc launch_latency {output clock corner side} {
    foreach edge [get_timing_edges -to $output] {
        set from [$edge from_pin]
        if {![sta::is_clock $from]} continue
        set pin_edge [[lindex [$edge timing_arcs] 0] from_edge_name]
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $from}
        set name [get_name $clock]
        foreach {clock_edge waveform_index} {^ 0 v 1} {
            set head "($name $clock_edge) [string index $pin_edge 0] "
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
            set edge_time [sta::time_sta_ui [lindex [$clock waveform] $waveform_index]]
            return [list [expr {($side eq "max" ? $late : $early) - $edge_time}] $edge_time]
        }
    }
    return {}
}

# one row per endpoint: the check, its clock latencies and the data path split into cell and wire delay
proc endpoint_row {end corner side} {
    set points [$end points]
    set first [lindex $points 0]
    set start_pin [$first pin]
    set start_arrival [$first arrival]
    set kind reg

    set launch_latency ""
    set clock_to_output 0.0
    set start_offset 0.0
    set source [get_property $end startpoint_clock]
    if {[$start_pin is_top_level_port]} {
        set kind in
        set start_offset $start_arrival
    } elseif {$source ne "" && $source ne "NULL"} {
        set launch [launch_latency $start_pin $source $corner $side]
        if {[llength $launch] == 2} {
            lassign $launch launch_latency edge_time
            set clock_to_output [expr {$start_arrival * 1e9 - $edge_time - $launch_latency}]
        }
    }
    if {[$end is_output_delay]} { set kind [expr {$kind eq "in" ? "feed" : "out"}] }
    if {[$end is_path_delay]} { set kind "$kind/max_delay" }
    if {[sram_pin $start_pin] || [sram_pin [$end pin]]} { set kind "$kind/sram" }

    set cell 0.0
    set wire 0.0
    set sram 0.0
    set previous $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set step [expr {[$point arrival] - $previous}]
        set previous [$point arrival]
        if {[$pin is_driver]} {
            set cell [expr {$cell + $step}]
            if {[sram_pin $pin]} { set sram [expr {$sram + $step}] }
        } else {
            set wire [expr {$wire + $step}]
        }
    }

    # the uncertainty is what is left of the required time once edge, latency, CRPR and margin are known
    set capture_latency [$end target_clk_delay]
    set edge [$end target_clk_time]
    set crpr [expr {abs([$end check_crpr])}]
    set margin [$end margin]
    set required [$end data_required_time]
    if {$side eq "max"} {
        set uncertainty [expr {$edge + $capture_latency + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $edge - $capture_latency + $crpr - $margin}]
    }
    if {[$end is_path_delay] || [$end target_clk] eq "NULL"} { set uncertainty 0.0 }

    list $corner $side [$end check_role] [$end path_group_name] $kind [get_full_name [$end pin]] \
        [get_full_name $start_pin] [ns [$end slack]] [ns [$end data_arrival_time]] [ns $required] \
        [expr {$launch_latency eq "" ? "" : [format %.4f $launch_latency]}] [ns $capture_latency] [ns $crpr] \
        [ns $uncertainty] [ns $margin] [ns $start_offset] [format %.4f $clock_to_output] [ns $cell] [ns $wire] [ns $sram] [llength $points]
}

set out [open $tsv w]
puts $out [join {corner side role group kind endpoint startpoint slack arrival required launch_latency capture_latency crpr uncertainty margin start_offset clock_to_output cell_delay wire_delay sram_delay points} \t]
foreach {corner side} [list $slow_corner max $fast_corner min] {
    if {$corner ni $corners} continue
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $ends]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        puts $out [join [endpoint_row $end $corner $side] \t]
    }
    puts [format "slack: %s %s worst %s ns over %d endpoints" $corner $side [ns [[lindex $ends 0] slack]] [llength $ends]]
}
close $out
puts "slack: wrote $tsv"

# the worst path of each side in full, for side-by-side reading
if {[info exists ::env(SLACK_REPORT)]} {
    foreach {corner side} [list $slow_corner max $fast_corner min] {
        if {$corner ni $corners} continue
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 4 >> $::env(SLACK_REPORT)
    }
}
