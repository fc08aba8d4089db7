# core_clk
create_clock -name core_clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 50.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# scan shift opens every clock gate and bypasses the reset synchronisers
set_case_analysis 1 [get_ports dft_scan_en]
set_case_analysis 1 [get_ports dft_test_mode]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# core ports
set core_in [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser cam_tvalid cam_tdata[*] cam_tlast cam_tuser rec_tready dft_scan_en dft_test_mode dft_scan_in[0] dft_scan_in[1] dft_scan_in[2] dft_scan_in[3] dft_scan_in[4] dft_scan_in[5] dft_scan_in[6] dft_scan_in[7]}]
set core_out [get_ports {ref_tready dma_row_offset[*] dma_row_offset_valid cam_tready rec_tvalid rec_tdata[*] rec_tlast dft_scan_out[0] dft_scan_out[1] dft_scan_out[2] dft_scan_out[3] dft_scan_out[4] dft_scan_out[5] dft_scan_out[6] dft_scan_out[7]}]
set_input_delay {*}$core_outside -max 20.0 $core_in
set_input_delay {*}$core_outside -min 0.0 $core_in
set_output_delay {*}$core_outside -max 20.0 $core_out
set_output_delay {*}$core_outside -min 0.0 $core_out

# AHB-Lite and the fabric scan chain
set ahb_in [get_ports {dft_scan_in[8] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {dft_scan_out[8] ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_outside -max 20.0 $ahb_in
set_input_delay {*}$fabric_outside -min 0.0 $ahb_in
set_output_delay {*}$fabric_outside -max 20.0 $ahb_out
set_output_delay {*}$fabric_outside -min 0.0 $ahb_out

# asynchronous resets
# Both reset pins are asynchronous to either clock and stay inactive through
# the shift, where the reset synchronisers are bypassed. Their delay to every
# register is bounded like a crossing, with no hold relation.
set reset_in [get_ports {rst_n ahb_hresetn}]
set_max_delay 12.2 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

source constraints/crossings.sdc
