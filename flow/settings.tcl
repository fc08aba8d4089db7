# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(HPV_BUILD)/lib/sky130_fd_sc_hd_merged.lef
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(HPV_BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}
set threads 8

# floorplan
set target_utilization 0.46

# outline fixed at RTL freeze, as {core width, short arm width} in um, so that
# the ECO keeps it; empty derives it from the synthesized area
set frozen_outline {3423.32 1729.14}
set core_margin_x 10.12
set core_margin_y 10.88
set channel_edge 60.0
set channel_tie 60.0
set channel_stack 80.0
set channel_data 100.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set notch_share 0.20
set corner_room 360.0
set cluster_side 250.0
set cluster_side_k 280.0
set cluster_depth 500.0
set cluster_gap 40.0
set cluster_reach 334.0
set tap_distance 14.0

# pins
set pin_pitch_left 2.72
set pin_pitch_bottom 2.76
set pin_pitch_notch 2.76
set pin_group_gap 20.0
set cam_pin_start 250.0

# power grid
set rail_width 0.48
set strap_width 1.6
set strap4_pitch 54.4
set strap5_pitch 27.2
set feed_length 20.0

# placement
set signal_layers met1-met5
set clock_layers met3-met5
set place_density 0.45
set core_chains 8
set enable_fanout 20
set enable_leaf_buffer sky130_fd_sc_hd__buf_4
set enable_trunk_buffer sky130_fd_sc_hd__buf_8
set reset_fanout 20
set reset_leaf_buffer sky130_fd_sc_hd__buf_4
set reset_trunk_buffer sky130_fd_sc_hd__buf_12
set max_fanout 24
set sram_gate_gap 2.0

# global route
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}

# clock tree, routing and fill
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_corner tt_025C_1v80
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.25
set clock_max_slew 0.17
set fabric_clock_buffer sky130_fd_sc_hd__clkbuf_8
set port_buffer sky130_fd_sc_hd__buf_4
set hold_margin 0.12
set slew_margin 20
set cap_margin 10
set diode_master sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set sram_antenna_gate_area 0.06
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set upper_layers met4-met5
set transport_units {u_ref_in u_row_skew u_cam_in u_cam_window}
set transport_min_length 150.0
set loop_slack 1.0
set loop_min_length 20.0
set layer_batch 150
set priority_length_weight 0.001
set priority_sink_weight 1.0
set routed_setup_margin 0.05
set routed_hold_margin 0.16
set routed_tree_skew 0

# constraints folder and a speed grade's own settings, which follow and may
# override the above
set constraints_dir constraints
if {[info exists ::env(HPV_CONSTRAINTS)] && $::env(HPV_CONSTRAINTS) ne ""} { set constraints_dir $::env(HPV_CONSTRAINTS) }
if {[info exists ::env(HPV_SETTINGS)] && $::env(HPV_SETTINGS) ne ""} { source $::env(HPV_SETTINGS) }
