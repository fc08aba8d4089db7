# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on met1, straps on met4 and met5
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# the met5 straps cross each SRAM and drop onto its met4 vccd1 and vssd1
# pins at both sides, and met4 straps stay off the macro.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# Feeds at the met5 strap ends on the left edge and along the lowest strap
# at the bottom edge. The grid trims each strap at its last via, about 54 um
# in from the core's edge, so the leftmost strap of each track is carried on
# to the die's edge and its end made a pin.
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set left_reach [um [expr {$mx + $strap4_pitch + 5.0}]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set lowest ""
    array unset leftmost
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            set track [$box yMin]
            if {![info exists leftmost($track)] || [$box xMin] < [lindex $leftmost($track) 0]} {
                set leftmost($track) [list [$box xMin] [$box yMin] [$box yMax] $swire]
            }
            if {$lowest eq "" || [$box yMin] < [lindex $lowest 1]} {
                set lowest [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set feeds 0
    foreach track [array names leftmost] {
        lassign $leftmost($track) x0 y0 y1 swire
        if {$x0 > $left_reach} continue
        odb::dbSBox_create $swire $met5 0 $y0 [expr {$x0 + ($y1 - $y0)}] $y1 STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 0 $y0 [um $feed_length] $y1
        $pin setPlacementStatus FIRM
        incr feeds
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $met5 {*}$lowest
    $pin setPlacementStatus FIRM
    puts "pdn: $net_name fed at $feeds strap ends on the left edge and along the lowest strap"
}
