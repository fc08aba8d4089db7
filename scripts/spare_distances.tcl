# For each spare cell that the metal-only change uses (the change's listing,
# change_objects.txt), the Manhattan distance from its centre to the centre
# of each cell that its output drives: the count of loads, the nearest and
# the farthest. Ports count at their pin's place. Fails when the listing or
# a listed cell is missing, or a used spare drives nothing.
set odb $::env(DISTANCE_ODB)
set listing $::env(DISTANCE_OBJECTS)
if {![file exists $listing]} { puts "spare-distances: FAIL no listing $listing"; exit 1 }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set handle [open $listing]
set names {}
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "inst"} { lappend names [lindex $line 1] }
}
close $handle
if {[llength $names] == 0} { puts "spare-distances: FAIL no used spare in $listing"; exit 1 }
set status 0
set worst 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts "spare-distances: FAIL $name is not in the layout"; set status 1; continue }
    lassign [centre [$inst getBBox]] x y
    set distances {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || [$load getInst] eq $inst} continue
            lassign [centre [[$load getInst] getBBox]] lx ly
            lappend distances [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lassign [centre $box] lx ly
                    lappend distances [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
                }
            }
        }
    }
    if {[llength $distances] == 0} { puts "spare-distances: FAIL $name drives nothing"; set status 1; continue }
    set distances [lsort -real $distances]
    set far [lindex $distances end]
    if {$far > $worst} { set worst $far }
    puts [format "spare-distances: %-34s %-6s loads %3d nearest %7.1f um farthest %7.1f um" $name [[$inst getMaster] getName] [llength $distances] [lindex $distances 0] $far]
}
puts [format "spare-distances: %d used spares, farthest load %.1f um" [llength $names] $worst]
if {$status} { puts "spare-distances: FAIL"; exit 1 }
puts "spare-distances: PASS"
