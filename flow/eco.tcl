# Clock balance and repair before detailed routing
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/5_2_global_repair.odb
set ::clock_tree_built 1
setup_timing
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Placement estimate, which every edit below keeps current
estimate_parasitics -placement
report_stage 5_3_eco_estimate [expr {[clock seconds] - $stage_start}]

# Register clock pins below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}

# Mean slow-corner clock latency of some register clock pins, in ps
proc mean_latency {clock pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [dict get $times $clock slow]}]
  }
  return [expr {1e12 * $sum / [llength $pins]}]
}

# Clock pins of the first registers behind some ports, with their database terminals
set ::port_clock_iterms {}
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set pins {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend queue [list [$bterm getIoType] [$bterm getNet]]
      }
    }
  }

  # Follow each port through logic to the first registers, forward from inputs and backward from outputs
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    if {$net eq "NULL" || [dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$iterm isOutputSignal] != ($direction eq "OUTPUT")} {
        continue
      }
      if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
          set pin [sta::find_pin "[$inst getName]/CLK"]
          dict set pins $pin 1
          dict set ::port_clock_iterms $pin [$inst findITerm CLK]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == ($direction eq "INPUT") && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend queue [list $direction [$other getNet]]
        }
      }
    }
  }
  return [dict keys $pins]
}

# Report the spread of the registers on port paths, which sign-off holds within 5% of the period of their mean
proc port_register_spread {clock patterns} {
  set pins [port_registers $patterns]
  set mean [mean_latency $clock $pins]
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set latency [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]}]
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  puts [format "eco: %d %s port registers, mean %.1f ps, from %.1f to %.1f ps" [llength $pins] $clock $mean $low $high]
}

# Cells as placed, so that legalization moves only new and resized ones
set placed_cells {}
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] [[$inst getMaster] getName]
}

# Clock gates and the registers that each one clocks
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $pins]} {
    dict set gates [$inst getName] $pins
    foreach pin $pins {
      dict set gated $pin 1
    }
  }
}

# Mean latency of the free registers of each clock
set free {}
foreach pin [sta::all_registers -clock_pins] {
  if {[dict exists $gated $pin] || ![regexp {^(SDFH|DFF)} [[[$pin instance] cell] name]]} {
    continue
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    dict lappend free $clock $pin
  }
}
set free_latency {}
dict for {clock pins} $free {
  dict set free_latency $clock [mean_latency $clock $pins]
  puts [format "eco: %d free %s registers, mean latency %.1f ps" [llength $pins] $clock [dict get $free_latency $clock]]
}

port_register_spread clk {in_* crd_* vd_* eg_*}

# Trim each gated branch that the tree stage left early, delaying it to its free registers' mean
set clock_delay_buffer BUFx4_ASAP7_75t_$primary_tag
# Stop within half a buffer's delay of the target, which lies a little late, since a few port registers on free leaves arrive 60 ps after the mean
set clock_balance_tolerance 12
set clock_balance_offset 10
set clock_balance_max_buffers 8
set added 0
dict for {name pins} $gates {
  set gate [$block findInst $name]
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise]] 0]
  set target [expr {[dict get $free_latency $clock] + $clock_balance_offset}]
  set latency [mean_latency $clock $pins]
  set start_latency $latency
  set count 0
  while {$target - $latency > $clock_balance_tolerance && $count < $clock_balance_max_buffers} {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [sta::find_pin $name/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
    incr added
    incr count
    set latency [mean_latency $clock $pins]
  }
  puts [format "eco: %s on %s, %d registers, %.1f ps to %.1f ps with %d buffers" $name $clock [llength $pins] $start_latency $latency $count]
}
puts "eco: $added clock balance buffers"

# Delay the port registers of each early clock net to the mean arrival of all registers, from which the port
# budgets count; eg_ready's registers sat 67 ps early after the repair at global route and missed setup by 13 ps
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]} {
    lappend clock_pins $pin
  }
}
set register_mean [mean_latency clk $clock_pins]
set port_groups {}
foreach pin [port_registers {in_* crd_* vd_* eg_*}] {
  set net [[dict get $::port_clock_iterms $pin] getNet]
  dict lappend port_groups [$net getName] $pin
}
set port_added 0
dict for {net_name pins} $port_groups {
  set latency [mean_latency clk $pins]
  set start_latency $latency
  set count 0
  while {$register_mean - $latency > $clock_balance_tolerance && $count < $clock_balance_max_buffers} {
    lassign [[[dict get $::port_clock_iterms [lindex $pins 0]] getInst] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_clock_delay_$port_added -net_name port_clock_net_$port_added
    incr port_added
    incr count
    set latency [mean_latency clk $pins]
  }
  if {$count > 0} {
    puts [format "eco: %d port registers on %s, %.1f ps to %.1f ps with %d buffers" [llength $pins] $net_name $start_latency $latency $count]
  }
}
puts [format "eco: %d port clock delay buffers, register mean %.1f ps" $port_added $register_mean]

port_register_spread clk {in_* crd_* vd_* eg_*}

report_stage 5_3_eco_clock [expr {[clock seconds] - $stage_start}]

# Route the balanced design globally and repair on its wires
# The placement estimate of the last run was 55 ps short of the extracted setup slack on the long nets across the
# core, and the global-route estimate 13 ps (setup) and 12 ps (hold), so repair works on routed wires, with
# margins above those gaps
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/5_3_eco_repair_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_3_eco_global_route [expr {[clock seconds] - $stage_start}]

# Repair slew and capacitance, then setup at the slow corner and hold at every corner
# Hold takes 12 ps, the gap to extraction that the last run measured. At 20 ps, 9,268 endpoints were under the
# margin, and one pass of hold repair, which times each endpoint again, had not ended after two hours.
set eco_setup_margin 20
set eco_hold_margin 12
proc repair_all {round} {
  global eco_setup_margin eco_hold_margin repair_tns_percent max_buffer_percent max_utilization stage_start slew_margin cap_margin
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  report_stage 5_3_eco_design_$round [expr {[clock seconds] - $stage_start}]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
  report_stage 5_3_eco_setup_$round [expr {[clock seconds] - $stage_start}]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
  report_stage 5_3_eco_hold_$round [expr {[clock seconds] - $stage_start}]
}
repair_all 1

# Legalize new and resized cells with every other cell locked, and reroute what moved
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_cells $name] && [$inst getPlacementStatus] eq "PLACED" && [dict get $placed_cells $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_eco_repair_congestion_incremental.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: [llength $locked] cells held in place"

write_db $build/5_3_eco_repair.odb

# Report the repaired design on the global-route estimate
estimate_parasitics -global_routing
port_register_spread clk {in_* crd_* vd_* eg_*}
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/5_3_eco_repair_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/5_3_eco_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_3_eco_repair_timing.rpt
report_stage 5_3_eco_repair [expr {[clock seconds] - $stage_start}]
