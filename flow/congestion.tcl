source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(PLACE_ODB)
read_sdc $constraints_dir/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity kept back per layer, as the global route of the routing stage will
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set started [clock seconds]
global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
puts "congestion: global route took [expr {[clock seconds] - $started}] s"
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group core_clk -fields {slew cap fanout} -digits 3
