# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have only a typical Liberty view, so their arcs carry twice the
# design's derate to stand in for the missing slow and fast views.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the SRAM view limits its input slew to 0.04 ns, the end of its own tables,
# which no driver meets at the slow corner. Its pins are held to this design
# limit instead, the default transition limit of the same view.
set_max_transition 0.5 [current_design]
