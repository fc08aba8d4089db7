source flow/settings.tcl

# routed layout as sign-off reads it, from the DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FINAL_DEF)

# The kit's cut resistances, in ohms, replace the platform's setRC values,
# which give via3 and via4 a tenth and a sixtieth of theirs.
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# parasitics by OpenRCX and the kit's rules: maximum for the slow corner,
# minimum for the fast one, nominal for the typical one
define_process_corner -ext_model_index 0 X
foreach corner [list $slow_corner $fast_corner $typical_corner] rules {max min nom} {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(STAGE_DIR)/hpv_top.$corner.spef
}
