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

# feeds at the met5 strap ends on the left edge and along the lowest straps at the bottom edge
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set lowest ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            if {[$box xMin] <= [um [expr {$mx + 1}]]} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 [$box xMin] [$box yMin] [expr {[$box xMin] + [um $feed_length]}] [$box yMax]
                $pin setPlacementStatus FIRM
            }
            if {$lowest eq "" || [$box yMin] < [lindex $lowest 1]} {
                set lowest [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $met5 {*}$lowest
    $pin setPlacementStatus FIRM
}
