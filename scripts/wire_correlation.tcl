# Wire estimate correlation

# Stop with a message
proc fail {message} {
  puts "wire_correlation: FAIL, $message"
  exit 1
}

# Read the inputs
foreach name {CHECK_DESIGN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design [file normalize $::env(CHECK_DESIGN)]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set parasitics [file normalize $::env(CHECK_SPEF)]
} else {
  set parasitics [file rootname $design].spef
}
set out [file normalize $::env(OUT)]
if {[info exists ::env(CHECK_WIRE_RC)] && $::env(CHECK_WIRE_RC) ne ""} {
  set ::env(CHECK_WIRE_RC) [file normalize $::env(CHECK_WIRE_RC)]
}
foreach file [list $design $parasitics] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Take another design's constraints and Liberty files in place of the flow's, for a design outside the project
set own_constraints [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""}]
set own_libraries [expr {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""}]
if {$own_constraints != $own_libraries} {
  fail "CHECK_SDC and CHECK_LIBERTY go together"
}
if {$own_constraints} {
  set own_sdc [file normalize $::env(CHECK_SDC)]
  set own_liberty {}
  foreach pattern $::env(CHECK_LIBERTY) {
    set files [glob -nocomplain $pattern]
    if {[llength $files] == 0} {
      fail "no Liberty file matches $pattern"
    }
    lappend own_liberty {*}[lsort $files]
  }
  if {![file exists $own_sdc]} {
    fail "$own_sdc is missing"
  }
}

# Load the flow's settings from the repository root
file mkdir $out
cd [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(QM_TOP)]} {
  set ::env(QM_TOP) queue_manager
}
set ::env(QM_BUILD) $out
set ::env(FLOW_THREADS) [expr {[info exists ::env(FLOW_THREADS)] ? min($::env(FLOW_THREADS), 4) : 4}]
source flow/setup.tcl
set run_start [clock seconds]
puts "wire_correlation: $design with $parasitics into $out"

# Read the slow corner and the routed design
if {$own_libraries} {
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow
  foreach file $own_liberty {
    read_liberty -corner slow $file
  }
} else {
  read_libraries slow
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constrain the design as the flow does once the tree is built
if {$own_constraints} {
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $own_sdc
  # Another design's SDC may leave its clocks ideal, though the database holds a tree
  set_propagated_clock [all_clocks]
} else {
  setup_timing
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
# Source a fitted wire model over the platform's, to check it against the extraction
if {[info exists ::env(CHECK_WIRE_RC)] && $::env(CHECK_WIRE_RC) ne ""} {
  if {![file exists $::env(CHECK_WIRE_RC)]} {
    fail "$::env(CHECK_WIRE_RC) is missing"
  }
  puts "wire_correlation: wire model from $::env(CHECK_WIRE_RC)"
  source $::env(CHECK_WIRE_RC)
}
set_wire_rc -clock -layer $clock_wire_layer

# Write one CSV field, quoted where needed
proc csv_field {value} {
  if {[regexp {[",\n]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

proc csv_line {channel fields} {
  puts $channel [join [lmap field $fields {csv_field $field}] ,]
}

# Measure routed length per layer of every signal and clock net
set wire_layers {}
set cut_layers {}
set last_layer [[$block getTech] findLayer [lindex $signal_layers end]]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$last_layer getRoutingLevel]} {
    lappend wire_layers [$layer getName]
    if {[$layer getRoutingLevel] < [$last_layer getRoutingLevel]} {
      lappend cut_layers [[$layer getUpperLayer] getName]
    }
  }
}
set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_opcodes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set decoder [odb::dbWireDecoder]

# Decode one wire into length per layer in database units and vias per cut layer
# Each new path starts without a point, so a segment is summed only between two points of one path
proc wire_lengths {wire} {
  global path_opcodes point_opcodes via_opcodes decoder
  set lengths {}
  set vias {}
  set layer ""
  set previous {}
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in $path_opcodes} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in $point_opcodes} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] == 2} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $length
      }
      set previous $point
    } elseif {$opcode in $via_opcodes} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
      set layer [[$decoder getLayer] getName]
    }
  }
  return [list $lengths $vias]
}

set step_start [clock seconds]
set length_file [open $out/wire_length.csv w]
csv_line $length_file [concat net type [lmap layer $wire_layers {string cat $layer _um}] other_um total_um [lmap cut $cut_layers {string cat $cut _vias}]]
set routed_nets 0
set routed_length {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || $type ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  lassign [wire_lengths $wire] lengths vias
  set fields [list [$net getName] [string tolower $type]]
  set total 0
  set other 0
  foreach layer $wire_layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    lappend fields [format %.3f [expr {double($length) / $dbu}]]
    set total [expr {$total + $length}]
  }
  dict for {layer length} $lengths {
    if {$layer ni $wire_layers} {
      set other [expr {$other + $length}]
    }
  }
  set decoded [expr {$total + $other}]
  lappend fields [format %.3f [expr {double($other) / $dbu}]] [format %.3f [expr {double($decoded) / $dbu}]]
  foreach cut $cut_layers {
    lappend fields [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  csv_line $length_file $fields
  # Key by the name without escapes, since the database escapes brackets that the timer does not
  dict set routed_length [string map {\\ ""} [$net getName]] [expr {double($decoded) / $dbu}]
  incr routed_nets
}
close $length_file
puts "wire_correlation: routed length of $routed_nets nets on [join $wire_layers {, }] written in [expr {[clock seconds] - $step_start}] s"
if {$routed_nets == 0} {
  fail "$design holds no routed net"
}

# Record setup slack of every endpoint and wire capacitance of every net on the present parasitics
proc record_estimate {name start} {
  global summary endpoint_slack wire_capacitance
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set violations [sta::endpoint_violation_count max]
  dict set summary $name [list $wns $tns $violations]
  foreach pin [sta::endpoints] {
    dict set endpoint_slack $name [get_full_name $pin] [get_property $pin slack_max]
  }
  set scene [sta::cmd_scene]
  foreach net [get_nets *] {
    dict set wire_capacitance $name [get_full_name $net] [expr {1e15 * [$net wire_capacitance $scene max]}]
  }
  puts [format "wire_correlation: %-12s WNS %.1f ps, TNS %.1f ps, %d violating endpoints (%d s)" \
    $name $wns $tns $violations [expr {[clock seconds] - $start}]]
}
set summary {}
set endpoint_slack {}
set wire_capacitance {}

# Time on the placement estimate
set step_start [clock seconds]
estimate_parasitics -placement
record_estimate placement $step_start

# Time on the global-route estimate
set step_start [clock seconds]
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations
puts "wire_correlation: global route took [expr {[clock seconds] - $step_start}] s"
estimate_parasitics -global_routing
record_estimate global_route $step_start

# Time on the extracted parasitics
set step_start [clock seconds]
read_spef $parasitics
record_estimate extracted $step_start

# Write the summary
set summary_file [open $out/timing_summary.csv w]
csv_line $summary_file {estimate wns_ps tns_ps violating_endpoints}
dict for {name figures} $summary {
  lassign $figures wns tns violations
  csv_line $summary_file [list $name [format %.3f $wns] [format %.3f $tns] $violations]
}
close $summary_file

# Compare the 200 worst endpoints by the extracted slack
set extracted {}
dict for {pin slack} [dict get $endpoint_slack extracted] {
  if {[string is double -strict $slack] && ![string match -nocase *inf* $slack]} {
    lappend extracted [list $pin $slack]
  }
}
set worst [lrange [lsort -real -index 1 $extracted] 0 199]
set slack_file [open $out/endpoint_slack.csv w]
csv_line $slack_file {endpoint placement_ps global_route_ps extracted_ps}
foreach entry $worst {
  set pin [lindex $entry 0]
  set fields [list $pin]
  foreach name {placement global_route extracted} {
    set slack [dict get $endpoint_slack $name $pin]
    lappend fields [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
  }
  csv_line $slack_file $fields
}
close $slack_file
puts "wire_correlation: slack of [llength $worst] endpoints written"

# Compare each net of the three worst extracted paths
set path_file [open $out/worst_paths.csv w]
csv_line $path_file {path endpoint slack_ps net fanout placement_fF global_route_fF extracted_fF routed_um}
set rank 0
foreach path_end [lrange [find_timing_paths -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1] 0 2] {
  incr rank
  set endpoint [get_full_name [$path_end pin]]
  set slack [format %.3f [expr {1e12 * [$path_end slack]}]]
  set seen {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    set fields [list $rank $endpoint $slack $name [llength [sta::net_load_pins $net]]]
    foreach estimate {placement global_route extracted} {
      lappend fields [format %.3f [dict get $wire_capacitance $estimate $name]]
    }
    set plain [string map {\\ ""} $name]
    lappend fields [expr {[dict exists $routed_length $plain] ? [format %.3f [dict get $routed_length $plain]] : 0}]
    csv_line $path_file $fields
  }
}
close $path_file
puts "wire_correlation: nets of $rank worst paths written"

# Write every net's wire capacitance by estimate
set capacitance_file [open $out/net_capacitance.csv w]
csv_line $capacitance_file {net placement_fF global_route_fF extracted_fF}
dict for {name value} [dict get $wire_capacitance extracted] {
  csv_line $capacitance_file [list $name [format %.4f [dict get $wire_capacitance placement $name]] \
    [format %.4f [dict get $wire_capacitance global_route $name]] [format %.4f $value]]
}
close $capacitance_file
puts "wire_correlation: done in [expr {[clock seconds] - $run_start}] s"
