# Global routing
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/4_cts.odb
set ::clock_tree_built 1
setup_timing
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set stage_start [clock seconds]

# Reserve track capacity, most on the crowded lower layers where the cells' pins are reached
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally; an overflow stops the stage here, before detailed routing
set start [clock seconds]
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/5_congestion.rpt -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"
write_db $build/5_1_global_route.odb
estimate_parasitics -global_routing
report_stage 5_1_global_route [expr {[clock seconds] - $stage_start}]

# Repair slew, capacitance and fanout on the routed wires, then legalize and reroute what moved
set start [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_design.rpt

# Repair setup at the slow corner and hold at every corner on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair_timing.rpt
puts "route: repair at global route took [expr {[clock seconds] - $start}] s"
check_placement -verbose
global_connect
write_db $build/5_2_global_repair.odb
estimate_parasitics -global_routing
report_stage 5_2_global_repair [expr {[clock seconds] - $stage_start}]
