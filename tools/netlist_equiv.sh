#!/bin/bash
# usage: tools/netlist_equiv.sh WORK_DIR GOLDEN_NETLIST CANDIDATE_NETLIST
# Proves two stitched netlists of hpv_top equal from the reset of both reset
# ports, with the scan outputs removed and dft_scan_en held at 0.
# EQUIV_BUDGET (s, default 2400) bounds the proof, EQUIV_THREADS (default 8) its threads.
set -euo pipefail
work=$1
golden=$2
candidate=$3
tools=$(cd "$(dirname "$0")" && pwd)

lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
python3 "$tools/drop_port.py" dft_scan_out "$golden" "$work/in/golden.v"
python3 "$tools/drop_port.py" dft_scan_out "$candidate" "$work/in/candidate.v"

# registers start free and are judged from the reset on, because the
# candidate has states that the golden never reaches from its reset
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'hpv_top'
verilog_design2_top: 'hpv_top'
liberty_files: ['$lib', '$sram']
mode: reset
reset: {rst_n: 0, ahb_hresetn: 0}
reset_cycles: 2
golden_x: free
clock: ['clk', 'ahb_hclk']
control_rule: off
constants: {dft_scan_en: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET:-2400}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# raise the relation search's share of the budget: on the whole design the
# default share ran out at 733 s of 2400, and this one at 1643 s
export EQCHECK_SEARCH_S=$(( ${EQUIV_BUDGET:-2400} - 300 ))
cd "$work"
eqcheck --config job.yaml
