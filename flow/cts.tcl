# Clock tree
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/3_place.odb
setup_timing
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
set block [ord::get_db_block]
set stage_start [clock seconds]

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM and clock-gate clock pins off their nets, so the tree builder gives them no macro tree
# Hung on the macro tree, the clock gates were clocked early, and balance buffers ahead of them and delay
# buffers at the root made up the difference. Each gate is tied into the register tree below instead.
set sram_clocks {}
set gate_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
  } elseif {[string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  if {[$master isBlock]} {
    lappend sram_clocks [list $inst [$net getName]]
  } else {
    lappend gate_clocks [list $inst [$net getName]]
  }
  $pin disconnect
}
puts "cts: took [llength $sram_clocks] SRAM and [llength $gate_clocks] clock-gate clock pins off the tree"

# Build a tree on each clock port's net and on each gated net
set tree_nets {}
foreach clock $::env(QM_CLOCKS) {
  lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
foreach entry $gate_clocks {
  lassign $entry inst net_name
  if {$net_name ni $tree_nets} {
    error "cts: [$inst getName] is clocked by $net_name, which is not a clock port's net"
  }
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}

# Cluster the registers under each leaf buffer
set start [clock seconds]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
puts "cts: clock_tree_synthesis took [expr {[clock seconds] - $start}] s"

# Nets of the tree below a net, through clock buffers and inverters, with their drivers
proc tree_nets_below {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Leaf nets of the tree below a net: those that reach register clock pins
proc leaf_nets {root} {
  set leaves {}
  foreach net [tree_nets_below $root] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Register clock pins below a net, through clock buffers and inverters
proc registers_below {root} {
  set pins {}
  foreach net [tree_nets_below $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

# Driver of a net and its location
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}

# Slow-corner rise arrival at a pin, in ps
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Hang a clock pin on the nearest leaf net below a net
proc hang_on_nearest_leaf {pin net_name} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaves [leaf_nets [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "cts: no leaf net under $net_name for [[$pin getInst] getName]"
  }
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [[driver_of $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  return [list $best [expr {$best_distance / 1000.0}]]
}

# Give each SRAM clock pin a buffer of its own beside the pin, first hung on the nearest leaf net
# The macro's 25 fF and its wire from a leaf put the pin up to 200 ps after the registers, which broke hold on its
# inputs, so the buffer is tapped into the tree like a clock gate below.
set sram_clock_buffer BUFx12f_ASAP7_75t_$primary_tag
set taps {}
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set pin [$inst findITerm $sram_clock_pin]
  hang_on_nearest_leaf $pin $net_name
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [sta::find_pin [$inst getName]/$sram_clock_pin] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name sram_clock_[$inst getId] -net_name sram_clock_net_[$inst getId]
  set buffer [[driver_of [$pin getNet]] getInst]
  lappend taps [list $buffer A $net_name [list [sta::find_pin [$inst getName]/$sram_clock_pin]] [list $x $y]]
}

# Hang each clock gate on its nearest leaf first, through a buffer of its own, to time its own branch
# The buffer sits beside the tree net that it is tapped from, so a gate's long wire never loads the tree and slows
# the free registers.
set gate_clock_buffer BUFx4_ASAP7_75t_$primary_tag
set gate_buffers {}
foreach entry $gate_clocks {
  lassign $entry inst net_name
  set pin [$inst findITerm CLK]
  hang_on_nearest_leaf $pin $net_name
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $gate_clock_buffer -load_pins [sta::find_pin [$inst getName]/CLK] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name gate_clock_[$inst getId] -net_name gate_clock_net_[$inst getId]
  dict set gate_buffers [$inst getName] [list [[driver_of [$pin getNet]] getInst] $x $y]
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Registers below each clock gate, which join the SRAM clock buffers as taps of the tree
set gated {}
foreach entry $gate_clocks {
  lassign $entry inst net_name
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  lassign [dict get $gate_buffers [$inst getName]] buffer x y
  lappend taps [list $buffer A $net_name $pins [list $x $y]]
  foreach pin $pins {
    dict set gated $pin 1
  }
}
set tap_drivers {}
foreach entry $taps {
  dict set tap_drivers [[lindex $entry 0] getName] 1
}

# Mean arrival of the free registers of each clock
proc free_means {} {
  global gated
  set block [ord::get_db_block]
  set means {}
  foreach clock $::env(QM_CLOCKS) {
    set root [[$block findBTerm $clock] getNet]
    set pins {}
    foreach pin [registers_below $root] {
      if {![dict exists $gated $pin]} {
        lappend pins $pin
      }
    }
    dict set means [$root getName] [mean_arrival $pins]
    puts [format "cts: %d free registers on %s, mean arrival %.1f ps" [llength $pins] $clock [dict get $means [$root getName]]]
  }
  return $means
}

# Move each tap buffer to the tree net that brings its registers' mean arrival to the free registers' mean
# The arrival at the load is predicted as the net's arrival, plus the buffer's own delay as last measured, plus the
# Elmore delay of a wire from the net's driver to the load (M5 and a BUFx4, about 0.17 ps/um and 0.0017 ps/um2).
# Far nets would otherwise look early and come out late, and the moves swung from pass to pass. A tap moves only
# when the prediction gains more than its tolerance, and the moves are measured again.
set tap_tolerance 8
set tap_passes 4
set dbu [$block getDbUnitsPerMicron]
proc wire_delay {distance} {
  return [expr {0.17 * $distance + 0.0017 * $distance * $distance}]
}
proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set free_mean [free_means]
  set moved 0
  set worst 0.0
  foreach entry $taps {
    lassign $entry inst input net_name registers load_location
    if {![llength $registers]} {
      continue
    }
    set clock_pin [$inst findITerm $input]
    set late [expr {[mean_arrival $registers] - [dict get $free_mean $net_name]}]
    set worst [expr {max($worst, abs($late))}]
    if {abs($late) <= $tap_tolerance} {
      continue
    }

    # Split the present arrival into the net's, the wire's and the buffer's own
    lassign $load_location load_x load_y
    set tap [driver_of [$clock_pin getNet]]
    set tap_arrival [arrival [pin_of $tap]]
    lassign [$tap getAvgXY] found x y
    set distance [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]
    set own [expr {[mean_arrival $registers] - $tap_arrival - [wire_delay $distance]}]
    set wanted [expr {[dict get $free_mean $net_name] - $own}]

    # Pick the net whose predicted arrival is nearest
    set best ""
    set best_error [expr {abs($tap_arrival + [wire_delay $distance] - $wanted)}]
    set present_error $best_error
    foreach net [tree_nets_below [$block findNet $net_name]] {
      if {[$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {[dict exists $tap_drivers [[$driver getInst] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set candidate_distance [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]
      set predicted [expr {[arrival [pin_of $driver]] + [wire_delay $candidate_distance]}]
      set error [expr {abs($predicted - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && $present_error - $best_error > $tap_tolerance} {
      $clock_pin disconnect
      $clock_pin connect $best
      lassign [[driver_of $best] getAvgXY] found x y
      $inst setLocation $x $y
      incr moved
      puts [format "cts: pass %d, %s, %d registers, %.1f ps late, to %s, predicted %.1f ps off" \
        $pass [$inst getName] [llength $registers] $late [$best getName] $best_error]
    }
  }
  puts [format "cts: pass %d moved %d taps, worst mean offset %.1f ps before the moves" $pass $moved $worst]
  if {$moved == 0} {
    break
  }
}

# Buffer the long wires that reach the SRAMs and clock gates far from their tree nets
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again with the tree built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 4_cts_tree [expr {[clock seconds] - $stage_start}]

# Repair setup at the slow corner and hold at every loaded corner
set start [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent -max_utilization $max_utilization
puts "cts: hold repair took [expr {[clock seconds] - $start}] s"

# Legalize, and connect the supply pins of the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_cts.odb

# Report the stage
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/4_cts_timing.rpt
report_clock_skew >> $reports/4_cts_timing.rpt
report_stage 4_cts [expr {[clock seconds] - $stage_start}]
