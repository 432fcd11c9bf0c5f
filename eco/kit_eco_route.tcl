# Kit update ECO routing
source flow/setup.tcl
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
# A repair that changed nothing leaves no net to route, and the route is then left out.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "kit_eco_route: $unrouted nets to route"

# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did not touch. The wires of
# each net that it names are then taken off, and the route runs again. The error carries only its code, so the
# router writes to a file of its own, which names the pins.
set attempts 0
set access_rounds 8
while {$unrouted > 0} {
  set route_log $eco/logs/${eco_out}_detailed_route_[expr {$attempts + 1}].log
  file delete $route_log
  utl::redirectFileAppendBegin $route_log
  set failed [catch {
    detailed_route -output_drc $reports/${eco_out}_drc.rpt -droute_end_iter $detailed_route_end_iteration -drc_report_iter_step 10 -verbose 1
  } message]
  utl::redirectFileEnd
  set file [open $route_log]
  set output [read $file]
  close $file
  puts -nonewline $output
  if {!$failed} {
    break
  }
  incr attempts
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempts > $access_rounds || [llength $pins] == 0} {
    error "kit_eco_route: detailed routing failed in attempt $attempts: $message"
  }
  foreach {match pin_name} $pins {
    # The router prints the database's own name, escapes included
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "kit_eco_route: detailed routing failed on $pin_name, which has no net: $message"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "kit_eco_route: $pin_name had no access point, wires of [$net getName] taken off, attempt [expr {$attempts + 1}]"
  }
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
