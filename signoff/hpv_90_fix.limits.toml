# Biebrzan-HPV page verifier, 90 MHz speed grade, base revision: the
# specification's limits with the core clock at 11.1 ns. The outline, pins,
# SRAMs and fabric clock are those of the 82 MHz grade, so that the block
# drops into the same place, and the grade's ECO revision shares its base
# layers.
kind = "block"
kit = "sky130hd"

# planned size about 38,000 cells; synthesis may reach 1.5 times this
# setting, 76,050 cells, which is twice the plan
cells = 50700

# setup at ss 1.60 V 100 C, hold at ss and ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[timing]
max_delay_ns = 11.1

# functional mode, core clock at 90 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.1
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift mode, 20 MHz on both clock pins
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# core-clock port budgets keep the 82 MHz grade's share of the period, since
# the host DMA, the camera front end and the record sink are closed at the
# same clock: 6.1, 4.3 and 5.5 ns of 12.2 become 5.55, 3.91 and 5.0 of 11.1

# reference stream and row offset, host DMA side
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan stream from the camera front end
[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 3.91]
output_ns = [0.0, 3.91]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# defect records
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# AHB-Lite control, fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# every port in scan shift, 40% of the 50 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# nine 512x32 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 2560000

# one four-row band every 2,060 core cycles at most (22.9 us at 90 MHz)
[[goal]]
figure = "bench_band_cycles"
max = 2060

# the 82 MHz grade's outline, fixed at RTL freeze from the 46% starting
# utilization over the L:
# die box 3,443.56 x 2,632.96 um with the camera front end's notch cut out
[[goal]]
figure = "die_area_um2"
min = 9060000
max = 9070000

# power on the workload run at 90 MHz and the typical corner, each SRAM at
# its view's power with 5 mW added: the 82 MHz grade's energy per band,
# 150 mW x 12.2 / 11.1, so at most 164 mW
[[goal]]
figure = "power_mw"
max = 164
