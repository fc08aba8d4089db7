# core_clk
create_clock -name core_clk -period 12.2 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# functional mode holds scan shift off and uses the reset synchronisers
set_case_analysis 0 [get_ports dft_scan_en]
set_case_analysis 0 [get_ports dft_test_mode]

# The spare ties of the K lanes hold the in-row carry input at 0 until the
# rounding change. They are timed as if switching, so that the carry paths are
# built and placed inside the loop's budget for that change.
set_case_analysis rising [get_pins -hierarchical *u_spare_tie.u_cell/LO]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# reference stream and row offset
set ref_in [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser}]
set ref_out [get_ports {ref_tready dma_row_offset[*] dma_row_offset_valid}]
set_input_delay {*}$core_outside -max 6.1 $ref_in
set_input_delay {*}$core_outside -min 0.0 $ref_in
set_output_delay {*}$core_outside -max 6.1 $ref_out
set_output_delay {*}$core_outside -min 0.0 $ref_out

# camera stream
set cam_in [get_ports {cam_tvalid cam_tdata[*] cam_tlast cam_tuser}]
set cam_out [get_ports cam_tready]
set_input_delay {*}$core_outside -max 4.3 $cam_in
set_input_delay {*}$core_outside -min 0.0 $cam_in
set_output_delay {*}$core_outside -max 4.3 $cam_out
set_output_delay {*}$core_outside -min 0.0 $cam_out

# defect records
set rec_in [get_ports rec_tready]
set rec_out [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_input_delay {*}$core_outside -max 5.5 $rec_in
set_input_delay {*}$core_outside -min 0.0 $rec_in
set_output_delay {*}$core_outside -max 5.5 $rec_out
set_output_delay {*}$core_outside -min 0.0 $rec_out

# AHB-Lite
set ahb_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_in
set_input_delay {*}$fabric_outside -min 0.0 $ahb_in
set_output_delay {*}$fabric_outside -max 9.0 $ahb_out
set_output_delay {*}$fabric_outside -min 0.0 $ahb_out

# core reset and test ports
set other_in [get_ports {rst_n dft_scan_en dft_test_mode dft_scan_in[0] dft_scan_in[1] dft_scan_in[2] dft_scan_in[3] dft_scan_in[4] dft_scan_in[5] dft_scan_in[6] dft_scan_in[7]}]
set other_out [get_ports {dft_scan_out[0] dft_scan_out[1] dft_scan_out[2] dft_scan_out[3] dft_scan_out[4] dft_scan_out[5] dft_scan_out[6] dft_scan_out[7]}]
set_input_delay {*}$core_outside -max 6.1 $other_in
set_input_delay {*}$core_outside -min 0.0 $other_in
set_output_delay {*}$core_outside -max 6.1 $other_out
set_output_delay {*}$core_outside -min 0.0 $other_out

# reset synchronisers
# Each synchroniser resolves the release of its own reset: a first stage that
# goes metastable is given a cycle to settle by the second, whose D is still
# the first stage's reset value as it is released. The removal check on these
# four reset pins is therefore dropped. Their recovery is still timed.
set_false_path -hold -from [get_ports {rst_n ahb_hresetn}] -to [get_pins {u_core_reset.stage*/RESET_B u_fabric_reset.stage*/RESET_B}]

# fabric scan chain
set_input_delay {*}$fabric_outside -max 6.1 [get_ports {dft_scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {dft_scan_in[8]}]
set_output_delay {*}$fabric_outside -max 6.1 [get_ports {dft_scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {dft_scan_out[8]}]

source constraints/crossings.sdc
