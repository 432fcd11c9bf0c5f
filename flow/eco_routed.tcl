# Routed design repair
# A pass file sets eco_stage, eco_start, eco_setup_margin, eco_hold_margin, eco_port_hold_margin and
# eco_clock_sinks, then sources this one
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/$eco_start.odb
set ::clock_tree_built 1
set stage_start [clock seconds]

# Extracted wires at each corner, as sign-off reads them
# They come before the constraints, because the port budgets take the register nearest the mean clock arrival when
# the SDC is read, and on unextracted wires that register lay 13 ps off the mean at FF
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/$eco_start.spef
}
setup_timing
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set block [ord::get_db_block]
# Nets that the repairs change take a placement estimate, and the others keep their extracted wires. With no source
# set, the timer gave the new nets no wire at all: repair_design then drove a 34 fF net with an HB1xp67 (649 ps slew)
est::set_parasitics_src placement
report_stage ${eco_stage}_extracted [expr {[clock seconds] - $stage_start}]

# Hold margin on the data inputs
# Sign-off picks the port budgets' reference register at each corner on its own, and the flow one register for all
# three corners. Among the registers within 2 ps of the mean, early arrivals span 4.5 ps at FF and 5.7 ps at SS.
# The stage's hold figures count the margin.
if {$eco_port_hold_margin > 0} {
  set references {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    dict lappend references [lindex [split $key ,] 0] $pin
  }
  # The SDC's hclk inputs: the AHB inputs and the last scan chain's input
  set hclk_inputs [concat [get_ports -quiet ahb_*] [get_ports {scan_in[7]}]]
  foreach clock {clk hclk} {
    if {![dict exists $references $clock] || [llength [dict get $references $clock]] != 1} {
      error "eco_routed: the port budgets of $clock have no single reference register"
    }
    set ports {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in {clk hclk rst_n hrst_n scan_en test_mode}} {
        continue
      }
      if {($port in $hclk_inputs) == ($clock eq "hclk")} {
        lappend ports $port
      }
    }
    set_input_delay -clock $clock -reference_pin [dict get $references $clock] -min [expr {-$eco_port_hold_margin}] $ports
    puts "eco_routed: $eco_port_hold_margin ps of hold margin on [llength $ports] $clock inputs"
  }
  report_stage ${eco_stage}_port_margin [expr {[clock seconds] - $stage_start}]
}

# Register clock pins on the tree's trunk nets move to the nearest leaf net of their tree
# The tree stage left u_enqueue.packets_in_event on a level-6 net, 138 um from its driver, at 213.6 ps of clock
# slew at TT, and u_dequeue.remaining[9] on another, at 85.7 ps
set clock_sink_nets {}
if {$eco_clock_sinks} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict lappend leaves $tree [list [$inst getLocation] [$iterm getNet]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set trunk [$clock_pin getNet]
    set tree ""
    foreach iterm [$trunk getITerms] {
      if {[$iterm isOutputSignal]} {
        regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_(.+)$} [[$iterm getInst] getName] -> tree
      }
    }
    if {$tree eq "" || ![dict exists $leaves $tree]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach leaf [dict get $leaves $tree] {
      lassign [lindex $leaf 0] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [lindex $leaf 1]
        set nearest_distance $distance
      }
    }
    $clock_pin disconnect
    $clock_pin connect $nearest
    dict set clock_sink_nets [$trunk getName] $trunk
    dict set clock_sink_nets [$nearest getName] $nearest
    puts "eco_routed: [$inst getName] moves from [$trunk getName] to [$nearest getName], [format %.1f [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]] um away"
  }
  report_stage ${eco_stage}_clock_sinks [expr {[clock seconds] - $stage_start}]
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# Repair slew, setup and hold inside an incremental global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_stage ${eco_stage}_design [expr {[clock seconds] - $stage_start}]
# Repair, then legalize new and resized cells with every other cell locked
# The repairs' estimate leaves out where legalization puts the cells, so a second round repairs what that costs
proc worst_slack_of {kind} {
  set worst 1e30
  foreach corner $::loaded_corners {
    set worst [expr {min($worst, [sta::worst_slack -$kind -scene $corner])}]
  }
  return $worst
}
for {set round 1} {$round <= 2} {incr round} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
  report_stage ${eco_stage}_setup_$round [expr {[clock seconds] - $stage_start}]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
  report_stage ${eco_stage}_hold_$round [expr {[clock seconds] - $stage_start}]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # How far legalization moved the resized cells, and the estimate after it
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lassign [lindex [dict get $before $name] 1] x y
      lassign [$inst getLocation] nx ny
      set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
      if {$distance > 0} {
        incr moved
      }
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts "eco_routed: round $round, $moved resized cells moved in legalization, farthest [format %.2f $farthest] um"
  report_stage ${eco_stage}_legal_$round [expr {[clock seconds] - $stage_start}]
  if {[worst_slack_of max] >= $eco_setup_margin && [worst_slack_of min] >= $eco_hold_margin} {
    break
  }
}
# Take the wires off every net whose pins changed or moved
set changed {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# Scan-enable nets as well: their pins lost their access points (DRT-1231) while the nets kept old wires
set scan_enable {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_enable [[$iterm getNet] getName] [$iterm getNet]
  }
}
set unwired 0
dict for {name net} [dict merge $changed $scan_enable $clock_sink_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco_routed: [llength $changed_insts] changed cells, [dict size $changed] changed nets, [dict size $scan_enable] scan-enable nets, [dict size $clock_sink_nets] clock nets, $unwired wires taken off"
global_route -end_incremental
puts "eco_routed: incremental global route at [expr {[clock seconds] - $stage_start}] s"
global_connect

# Route the changed nets in detail, then extract
# A pin far from any change can lose its access point (DRT-1231) while its net keeps its old wires. That net then
# loses its wires too and the route runs again. The error carries only its code, so the router writes to a file of
# its own, which names the pins.
set attempts 0
set access_rounds 8
while 1 {
  set route_log $build/logs/${eco_stage}_detailed_route_[expr {$attempts + 1}].log
  file delete $route_log
  utl::redirectFileAppendBegin $route_log
  set failed [catch {detailed_route -output_drc $reports/${eco_stage}_drc.rpt -droute_end_iter $detailed_route_end_iteration -drc_report_iter_step 10 -verbose 1} message]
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
    error "eco_routed: detailed route failed: $message"
  }
  foreach {match pin_name} $pins {
    # The router prints the database's own name, escapes included
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_routed: detailed route failed on $pin_name, which has no net: $message"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_routed: $pin_name had no access point, wires of [$net getName] taken off, attempt [expr {$attempts + 1}]"
  }
}
puts "eco_routed: detailed route at [expr {[clock seconds] - $stage_start}] s"
# The database takes its name last, so that a stage cut off after writing it runs again
write_db $build/${eco_stage}_eco_routed_partial.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/${eco_stage}_eco_routed.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/${eco_stage}_eco_routed.spef
}
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/${eco_stage}_eco_routed_timing.rpt
foreach corner $::loaded_corners {
  report_checks -path_delay min -group_path_count 10 -scenes $corner -format full_clock_expanded >> $reports/${eco_stage}_eco_routed_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${eco_stage}_eco_routed_timing.rpt
report_stage ${eco_stage}_eco_routed [expr {[clock seconds] - $stage_start}]
file rename -force $build/${eco_stage}_eco_routed_partial.odb $build/${eco_stage}_eco_routed.odb
