# Slew and hold repairs see the scan enable free, so that its buffer tree and
# the shift paths are repaired too. Setup repair and the reports keep the
# functional constraints, which hold it at 0: with it free, its paths into
# the fabric domain would count as crossings and stall the repair.
proc scan_enable_free {} {
    unset_case_analysis [get_ports dft_scan_en]
}

proc function_mode {} {
    read_sdc $::constraints_dir/func.sdc
    set_propagated_clock [all_clocks]
}
