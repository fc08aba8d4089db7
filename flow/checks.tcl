source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(CHECK_ODB)
read_sdc $constraints_dir/func.sdc
set block [ord::get_db_block]
set failures {}

# endpoints, ports and clocks left without a constraint
# the SRAMs' port 1 clock is tied low by design, so its pin is the one
# unclocked register pin that is expected. An input without an input delay
# passes only if a bound such as set_max_delay times a path from it, as for
# the asynchronous resets.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $::env(STAGE_DIR)/check_setup.txt
set report [open $::env(STAGE_DIR)/check_setup.txt]
set heading ""
foreach line [split [read $report] \n] {
    if {[string match Warning* $line]} {
        set heading $line
    } elseif {[string trim $line] ne "" && $heading ne "" && ![string match */clk1 [string trim $line]]} {
        set name [string trim $line]
        if {[string match "*missing set_input_delay*" $heading] && [llength [get_ports -quiet $name]] == 1
            && [llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0} continue
        lappend failures "timing: $heading $name"
    }
}
close $report

# macros inside the core, on the grid, fixed and apart
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set them [$blockage getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro $name lies in a hard blockage"
        }
    }
    lappend macros $inst
}

# every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "grid $net: $message" }
}

foreach failure [lrange $failures 0 49] { puts "check: $failure" }
puts "check: [llength $failures] failures"
if {[llength $failures] > 0} { exit 1 }
