#!/bin/sh
# four-state simulation of a testbench on the kit's cell and SRAM models
# usage: check_sim.sh TOP INCLUDE_DIR LOG FILE..., with CHECK_SIM_THREADS
# threads (4 unless set)
set -u
top=$1
include_dir=$2
log=$3
shift 3
kit=$PDK_ROOT/sky130A/libs.ref

# Flops get one unit of clock-to-output delay and gates none, so a clock
# that passes more buffers than its neighbour never samples the new value.
# CHECK_SIM_DEFINES adds the bench's own defines (-DNAME=VALUE words).
threads=${CHECK_SIM_THREADS:-4}
# shellcheck disable=SC2086
poppy sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps -nospecify \
  -DFUNCTIONAL '-DUNIT_DELAY=#1' ${CHECK_SIM_DEFINES:-} +incdir+"$include_dir" --top "$top" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$@" > "$log" 2>&1
