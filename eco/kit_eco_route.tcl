# Kit update ECO routing
source flow/setup.tcl
read_libraries {slow typical fast}
set kit $build/kit_update
set eco $build/eco
set reports $eco/reports
read_db $eco/kit_eco_repair.odb
set ::clock_tree_built 1
setup_timing
source $kit/setRC.tcl
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set block [ord::get_db_block]
set stage_start [clock seconds]

# Route the nets without wires in detail; every other net keeps its wires
# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch. The wires of
# each net that it names are then taken off, and the route runs again.
set route_log $reports/kit_eco_route_attempt.log
foreach attempt {1 2 3 4} {
  utl::teeFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $reports/kit_eco_drc.rpt -droute_end_iter $detailed_route_end_iteration -drc_report_iter_step 10 -verbose 1
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set file [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 4 || ![llength $pins]} {
    error "kit_eco_route: detailed routing failed in attempt $attempt: $message"
  }
  set unwired 0
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "kit_eco_route: DRT-1231 on [expr {[llength $pins] / 2}] pins in attempt $attempt, $unwired wires taken off"
}
puts "kit_eco_route: detailed route at [expr {[clock seconds] - $stage_start}] s"
check_antennas -report_file $reports/kit_eco_antennas.rpt
write_db $eco/kit_eco_route.odb

# Report the routed design on wires extracted with the changed rules, at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/kit_eco_route.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $eco/kit_eco_route.spef
}
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/kit_eco_route_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/kit_eco_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/kit_eco_route_timing.rpt
report_stage kit_eco_route [expr {[clock seconds] - $stage_start}]
