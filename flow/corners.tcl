# the kit as read by flow/libraries.tcl, with a fast corner beside the slow one
if {![info exists corners]} { set corners [list $slow_corner $fast_corner] }
define_corners {*}$corners
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(HPV_BUILD)/lib/sky130_fd_sc_hd_merged.lef
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(HPV_BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# the SRAM has a typical view only, which serves both corners under the SDC's derate
set cell_libs [dict create $slow_corner $slow_lib $fast_corner $fast_lib $typical_corner $typical_lib]
foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_libs $corner]
    read_liberty -corner $corner $sram_lib
}
set_thread_count $threads
