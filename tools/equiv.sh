#!/bin/bash
# usage: tools/equiv.sh WORK_DIR FILE_LIST NETLIST STAGES_DIR [scan]
set -euo pipefail
work=$1
file_list=$2
netlist=$3
stages=$4
scan=${5:-}

lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port dft_scan_out)
fi
gatesyn ref --top hpv_top --lib "$lib" --lib "$sram" "${remove[@]}" --threads 8 \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$file_list")

# candidate, without the scan outputs when the chains are stitched
if [ "$scan" = scan ]; then
    python3 "$(dirname "$0")/drop_port.py" dft_scan_out "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

constants=""
if [ "$scan" = scan ]; then
    constants="constants: {dft_scan_en: 0}"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hpv_top'
verilog_design2_top: 'hpv_top'
liberty_files: ['$lib', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ahb_hclk']
control_rule: off
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
JOB

cd "$work"
eqcheck --config job.yaml
