source flow/settings.tcl
set corner $::env(PATH_CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(PATH_ODB)
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)
set kind [expr {$corner eq $slow_corner ? "max" : "min"}]

# worst path of a group; a group without a path says so
proc worst {group args} {
    set best ""
    foreach end [find_timing_paths {*}$args -path_delay $::kind -scenes $::corner -group_path_count 1] {
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    if {$best eq ""} {
        puts [format "paths: %-14s %s no path" $group $::kind]
        return
    }
    set start ""
    foreach pin [lreverse [[$best path] pins]] {
        if {![sta::is_clock $pin]} { set start [get_full_name $pin]; break }
    }
    set finish [get_full_name [$best pin]]
    puts [format "paths: %-14s %s %+.3f ns  %s -> %s" $group $::kind [expr {[$best slack] * 1e9}] $start $finish]
}

proc lib_pins {cells names} {
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] in $names} { lappend pins $pin }
    }
    return $pins
}

set loop_cells [concat [get_cells -quiet "u_colorant_*.gen_four_rows.gen_lane*.u_lane.error_q*"] \
    [get_cells -quiet "u_colorant_*.gen_four_rows.gen_lane*.u_lane.level_q*"]]
set flops [get_cells -quiet -filter "is_sequential == true" *]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set sram_inputs {}
set sram_outputs {}
foreach pin [get_pins -of_objects $srams] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} { lappend sram_inputs $pin }
    if {[get_property $pin direction] eq "output"} { lappend sram_outputs $pin }
}
set stream_inputs [get_ports {ref_t* cam_t* rec_tready}]
set ahb_inputs [get_ports {ahb_h*}]

worst loop -to [lib_pins $loop_cells D]
worst stream-input -from $stream_inputs
worst ahb-input -from $ahb_inputs
worst output -to [all_outputs]
worst sram-in -to $sram_inputs
worst sram-out -from $sram_outputs
worst crossing -from [get_clocks core_clk] -to [get_clocks fabric_clk]
worst crossing -from [get_clocks fabric_clk] -to [get_clocks core_clk]
worst reset -to [lib_pins $flops {RESET_B SET_B}]
worst all
