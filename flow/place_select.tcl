# placement of the base revision: the flow's placement, then the test-mode
# select's repair
source flow/place.tcl

# The test-mode select is held by case analysis in both modes, so no repair
# sees the slew on its wires, which sign-off reads: 0.68 ns at two muxes
# near the bottom edge in the layout with the held first-beat fix. The
# select's nets are repaired here with the select free and every other net
# held, and only the new buffers are legalised, as in the grade's placement.
set select_nets [list [[$block findBTerm dft_test_mode] getNet]]
foreach iterm [[lindex $select_nets 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend select_nets [$output getNet] }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {$net in $select_nets || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports dft_test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports dft_test_mode]
foreach net $held_nets { $net setDoNotTouch 0 }
puts "place: [expr {[llength [$block getInsts]] - $cells_before}] buffers on the test-mode select's [llength $select_nets] nets"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v
