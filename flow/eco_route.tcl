# Global and detailed routing
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/5_3_eco_repair.odb
set ::clock_tree_built 1
setup_timing
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set block [ord::get_db_block]
set stage_start [clock seconds]

# Route in detail along the pre-route stage's guides, which its repair was timed on
# A fresh global route of the same placement read up to 30 ps of setup away from the route that the repair saw.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  error "eco: $build/5_3_eco_repair.odb holds no global-route guides"
}
puts "eco: $guided nets have guides"
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter $detailed_route_end_iteration \
  -drc_report_iter_step 10 \
  -verbose 1
puts "eco: routing took [expr {[clock seconds] - $stage_start}] s"
check_antennas -report_file $reports/5_3_eco_antennas.rpt
write_db $build/5_3_eco.odb

# Report the rerouted design on its extracted wires at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/5_3_eco_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/5_3_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_eco_timing.rpt
report_stage 5_3_eco [expr {[clock seconds] - $stage_start}]
