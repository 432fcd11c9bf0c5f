# Kit update ECO routing
source flow/setup.tcl
source flow/route_detail.tcl
read_libraries {slow typical fast}
set kit $build/kit_update
set eco $build/eco
set reports $eco/reports
# Each pass routes its own repair
set pass [expr {[info exists ::env(KIT_ECO_PASS)] ? $::env(KIT_ECO_PASS) : 1}]
set eco_in [dict get {1 kit_eco_repair 2 kit_eco_repair_2} $pass]
set eco_out [dict get {1 kit_eco_route 2 kit_eco_route_2} $pass]
read_db $eco/$eco_in.odb
set ::clock_tree_built 1
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set block [ord::get_db_block]
set stage_start [clock seconds]

# Route the nets without wires in detail; every other net keeps its wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "kit_eco_route: $unrouted nets to route"

# A repair that changed nothing leaves no net to route, and the route is then left out.
# The router's last count goes to a file; the second pass stops on one above zero, its own or, with no route, the
# first pass's, since the first pass's violations are what the second pass's route can still clear.
set count_file $reports/${eco_out}_violations.txt
if {$unrouted > 0} {
  set attempts [route_detail kit_eco_route $eco/logs/${eco_out}_detailed_route $reports/${eco_out}_drc.rpt]
  set file [open $eco/logs/${eco_out}_detailed_route_[expr {$attempts + 1}].log]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} [read $file]]
  close $file
  if {[llength $counts] == 0} {
    error "kit_eco_route: no violation count in the route's log"
  }
  set violations [lindex $counts end]
  set file [open $count_file w]
  puts $file $violations
  close $file
} elseif {$pass == 2} {
  set file [open $reports/kit_eco_route_violations.txt]
  set violations [string trim [read $file]]
  close $file
} else {
  set violations 0
}
puts "kit_eco_route: $violations violations after the route"
if {$pass == 2 && $violations > 0} {
  error "kit_eco_route: the detailed route ended with $violations violations"
}
puts "kit_eco_route: detailed route at [expr {[clock seconds] - $stage_start}] s"
check_antennas -report_file $reports/${eco_out}_antennas.rpt
write_db $eco/$eco_out.odb

# Report the routed design on wires extracted with the changed rules, at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/$eco_out.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $eco/$eco_out.spef
}
# The constraints follow the wires, so that the port budgets' reference register is chosen on them
setup_timing
source $kit/setRC.tcl
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/${eco_out}_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/${eco_out}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${eco_out}_timing.rpt
report_stage $eco_out [expr {[clock seconds] - $stage_start}]
