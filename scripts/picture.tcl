read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PICTURE_DEF)

# cells and macros over the supply straps, without the routing tracks
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
