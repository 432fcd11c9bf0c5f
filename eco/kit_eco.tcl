# Kit update ECO
source flow/setup.tcl
read_libraries {slow typical fast}
set kit $build/kit_update
set eco $build/eco
set reports $eco/reports
file mkdir $reports
# Pass 1 replaces the banned cells of the frozen design, and pass 2 repairs the routed ECO on its extracted wires
set pass [expr {[info exists ::env(KIT_ECO_PASS)] ? $::env(KIT_ECO_PASS) : 1}]
set eco_in [dict get {1 start 2 kit_eco_route} $pass]
set eco_out [dict get {1 kit_eco_repair 2 kit_eco_repair_2} $pass]
read_db $eco/$eco_in.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set stage_start [clock seconds]

# Time the start at the new capacitance, on the wires that eco/kit_eco_start.tcl or the first pass's route extracted
# with the changed rules
# They come before the constraints, so that the port budgets' reference register is chosen on them. A start without
# detailed wires, such as a global-route database, is routed globally and timed on estimates instead.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  foreach corner $::loaded_corners {
    read_spef -corner $corner $eco/$eco_in.spef
  }
}
setup_timing

# Take the kit update's layer RC and banned cells
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $kit/dont_use.tcl
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

if {$routed} {
  # Load the start's guides into the global router, whose callbacks otherwise crash on the first resized cell
  if {![grt::have_routes]} {
    error "kit_eco: $eco/$eco_in.odb has detailed wires but no guides"
  }
} else {
  puts "kit_eco: the start has no detailed wires, so it is routed globally and timed on global-route estimates"
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/kit_eco_start_congestion.rpt
  estimate_parasitics -global_routing
}
report_stage kit_eco_read [expr {[clock seconds] - $stage_start}]

# Cells and net pins as they start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Nets that are new, that gained or lost a pin, or that reach a cell that was resized or moved
proc changed_nets {} {
  global block start_cells start_nets
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return [dict values $changed]
}

# Read the replacement of each banned cell: the next drive, or network variants in order of preference
set banned {}
set file [open $kit/banned_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set banned $name 1
}
close $file
set swaps {}
set networks {}
set file [open $kit/replacements.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set words [split $line " "]
  lassign $words kind master
  if {$kind eq "swap"} {
    dict set swaps $master [lindex $words 2]
  } elseif {$kind eq "network"} {
    set variant {}
    foreach item [lrange $words 2 end] {
      lassign [split $item ":"] cell pins
      lappend variant [list $cell [split [string map {= ,} $pins] ","]]
    }
    dict lappend networks $master $variant
  } else {
    error "kit_eco: $kit/replacements.txt has an unknown line: $line"
  }
}
close $file
foreach master [dict keys $banned] {
  if {![dict exists $swaps $master] && ![dict exists $networks $master]} {
    error "kit_eco: $kit/replacements.txt has no replacement for $master"
  }
}

# Find the banned instances
set to_swap {}
set to_rebuild {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $master]} {
    lappend to_swap $inst
  } elseif {[dict exists $networks $master]} {
    lappend to_rebuild $inst
  }
}
puts "kit_eco: [llength $to_swap] banned instances take the next drive, [llength $to_rebuild] are rebuilt"

# Choose each network by the setup slack of its inputs, before any edit changes the timing
# A variant feeds some inputs through an inner cell; it is taken when those inputs have the most slack.
# Slack above the margin counts alike, so an instance off the critical paths keeps the first, smallest variant.
set variant_slack_margin 50
set input_slacks {}
set chosen {}
foreach inst $to_rebuild {
  set name [$inst getName]
  set best 0
  set best_score -1e30
  set index 0
  foreach variant [dict get $networks [[$inst getMaster] getName]] {
    set score $variant_slack_margin
    foreach cell [lrange $variant 0 end-1] {
      foreach {pin signal} [lindex $cell 1] {
        if {![dict exists $input_slacks $name/$signal]} {
          set pin_of_banned [sta::find_pin $name/$signal]
          set slack 1e30
          if {$pin_of_banned ne "NULL" && $pin_of_banned ne ""} {
            set slack [get_property $pin_of_banned slack_max]
          }
          dict set input_slacks $name/$signal [expr {[string is double -strict $slack] ? $slack : 1e30}]
        }
        set score [expr {min($score, [dict get $input_slacks $name/$signal])}]
      }
    }
    if {$score > $best_score} {
      set best $index
      set best_score $score
    }
    incr index
  }
  lappend chosen $best
}
unset input_slacks

# Without detailed wires, edit inside an incremental global route, which routes the new and changed nets again
# A routed start is not routed globally here: the incremental router also moves unchanged nets off crowded edges,
# and the detailed router then fails on kept wires that leave their new guides (pin not visited).
if {!$routed} {
  global_route -start_incremental
}

# Give each banned instance with a stronger drive that drive
set replaced {}
foreach inst $to_swap {
  set master [[$inst getMaster] getName]
  set target [dict get $swaps $master]
  if {![$inst swapMaster [$db findMaster $target]]} {
    error "kit_eco: [$inst getName] cannot take $target in place of $master"
  }
  dict incr replaced "$master to $target"
}

# Rebuild each instance of a function that has no other drive from its chosen network
# Every new cell and net is named after the instance that it replaces, which the count script reads
set rebuilt_cells 0
foreach inst $to_rebuild variant_index $chosen {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set variant [lindex [dict get $networks $master] $variant_index]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach cell $variant {
    lassign $cell cell_master pins
    set new [odb::dbInst_create $block [$db findMaster $cell_master] kit_replace_${name}_$index]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    foreach {pin signal} $pins {
      if {![dict exists $nets $signal]} {
        dict set nets $signal [odb::dbNet_create $block kit_replace_${name}_$signal]
      }
      set net [dict get $nets $signal]
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    incr index
    incr rebuilt_cells
  }
  dict incr replaced "$master to [join [lmap cell $variant {lindex $cell 0}] { and }] (variant $variant_index)"
}
dict for {change count} $replaced {
  puts "kit_eco: $count times $change"
}
puts "kit_eco: [llength $to_swap] instances resized, [llength $to_rebuild] rebuilt from $rebuilt_cells cells"
global_connect

# Legalize every new, resized and rebuilt cell with the unchanged cells locked
# Where a wider cell finds no room (DPL-0036), the unchanged cells around it are freed and the legalization repeats,
# a few microns further each time; each cell that then moves counts as changed
proc legalize {} {
  global block start_cells reports
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      dict set locked $name $inst
    }
  }
  set freed 0
  foreach radius {2 5 10 {}} {
    if {![catch {detailed_placement -report_file_name $reports/kit_eco_legalize.json} message]} {
      break
    }
    if {$radius eq ""} {
      error "kit_eco: legalization failed after freeing $freed cells: $message"
    }
    set file [open $reports/kit_eco_legalize.json]
    set failed [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} [read $file]]
    close $file
    set boxes {}
    foreach {match name} $failed {
      lassign [[$block findInst $name] getLocation] x y
      lappend boxes [expr {$x - $radius * $dbu}] [expr {$y - $radius * $dbu}] [expr {$x + $radius * $dbu}] [expr {$y + $radius * $dbu}]
    }
    dict for {name inst} $locked {
      lassign [$inst getLocation] x y
      foreach {left bottom right top} $boxes {
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          $inst setPlacementStatus PLACED
          dict unset locked $name
          incr freed
          break
        }
      }
    }
    puts "kit_eco: [expr {[llength $failed] / 2}] cells found no room, $freed unchanged cells freed within $radius um"
  }
  dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
  }
  puts "kit_eco: legalized with [dict size $locked] unchanged cells locked"
}
legalize
if {!$routed} {
  global_route -end_incremental -congestion_report_file $reports/kit_eco_replaced_congestion.rpt
}

# Hold the detailed wires aside while the repairs run
# On a routed design the resizer buffers along global routes, and stops with RSZ-0074 where a start's guide misses a
# pin. Without wires it buffers along Steiner trees, and the unchanged nets keep their extracted parasitics.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    $wire detach
    lappend held [$net getName] $wire
  }
}

# Estimate the nets that the edits changed, with the new layer RC
# On extracted wires, each changed net, and each net that a repair changes, takes a placement estimate. Without
# detailed wires, every net takes its global route, after a placement estimate that clears the record of nets made
# stale by the edits (else repair stops with EST-0104).
if {$routed} {
  est::estimate_parasitics_cmd detailed_routing ""
  est::set_parasitics_src placement
  set estimated 0
  foreach net [changed_nets] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "kit_eco: the timer does not find the changed net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  puts "kit_eco: $estimated changed nets estimated, the others keep their extracted wires"
} else {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
report_stage kit_eco_replaced [expr {[clock seconds] - $stage_start}]

# Repair slew, capacitance, setup and hold at the new capacitance, with SS, TT and FF loaded
# The 10 ps margins, as in the frozen flow's routed repair, cover the estimated nets. Each repair may add buffers for
# half a percent of the cells, so that the three stay within the 3% of changes. Pin swaps are left out, because they
# would rewire cells that stay. The second pass keeps 20 ps of setup margin, like the frozen flow's second routed
# repair, whose first pass's new nets came out 15.8 ps slower than their estimate.
set eco_setup_margin [dict get {1 10 2 20} $pass]
set eco_hold_margin 10
set eco_buffer_percent 0.5
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_stage kit_eco_design [expr {[clock seconds] - $stage_start}]

# Upsize the drivers of clock nets whose register clock pins exceed the clock slew limit at TT
# repair_design leaves clock nets alone, and the extra capacitance slows the tree's leaf nets. An upsize that does not
# lower its pins' slew is taken back. This runs ahead of the setup and hold repairs, which then see the new tree.
set clock_slew_limit 60
set clock_slew_target [expr {0.9 * $clock_slew_limit}]
set typical [sta::find_scene typical]
proc stronger_clock_cell {master} {
  if {![regexp {^(BUF|INV|CKINVDC)x([0-9]+)[a-z]*(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive suffix]} {
    return NULL
  }
  set next NULL
  foreach candidate [[$master getLib] getMasters] {
    if {[regexp "^${family}x(\[0-9\]+)\[a-z\]*${suffix}\$" [$candidate getName] -> candidate_drive] && $candidate_drive > $drive} {
      if {$next eq "NULL" || $candidate_drive < $next_drive} {
        set next $candidate
        set next_drive $candidate_drive
      }
    }
  }
  return $next
}
proc clock_driver_slews {} {
  global typical
  set worst {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 3], [$vertex slew_scenes_string fall $typical max 0 3])}]
    foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[sta::Pin_is_driver $net_pin] && ![sta::Pin_is_top_level_port $net_pin]} {
        set driver [sta::sta_to_db_inst [$net_pin instance]]
        if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
          dict set worst $driver $slew
        }
      }
    }
  }
  return $worst
}
set clock_upsized 0
foreach round {1 2 3} {
  set before [clock_driver_slews]
  set tried {}
  dict for {inst slew} $before {
    set next [stronger_clock_cell [$inst getMaster]]
    if {$slew > $clock_slew_target && $next ne "NULL"} {
      dict set tried $inst [$inst getMaster]
      $inst swapMaster $next
    }
  }
  set after [clock_driver_slews]
  set kept 0
  dict for {inst master} $tried {
    if {[dict get $after $inst] < [dict get $before $inst] - 1.0} {
      incr kept
    } else {
      $inst swapMaster $master
    }
  }
  incr clock_upsized $kept
  puts "kit_eco: clock slew round $round, [dict size $tried] drivers tried, $kept kept"
  if {$kept == 0} {
    break
  }
}
set over 0
dict for {inst slew} [clock_driver_slews] {
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
puts "kit_eco: $clock_upsized clock drivers upsized, $over still drive register clock pins over $clock_slew_limit ps at TT"
report_stage kit_eco_clock_slew [expr {[clock seconds] - $stage_start}]

# Resize first only the cells that the ECO put in, with every unchanged cell held, since those count against the 3%
# Buffering is left out of this pass, because the resizer stops (RSZ-3006) where it would buffer ahead of a held load.
# The second pass has no new cells of its own to start from, so it goes to the full repair.
set held_cells {}
if {$pass == 1} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization $max_utilization \
    -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  report_stage kit_eco_setup_resize [expr {[clock seconds] - $stage_start}]
}

# Repair what is left with every move but pin swaps, then hold
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_buffer_percent $eco_buffer_percent -max_utilization $max_utilization -skip_pin_swap
report_stage kit_eco_setup [expr {[clock seconds] - $stage_start}]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent -max_utilization $max_utilization
report_stage kit_eco_hold [expr {[clock seconds] - $stage_start}]


# Legalize the repair's cells, put back the wires of the nets that did not change, and route the others globally
# global_route passes over every net that has detailed wires, and writes fresh guides for the changed nets only
legalize
set changed {}
foreach net [changed_nets] {
  dict set changed [$net getName] 1
}
# Scan-enable nets as well: in the frozen design's routed repair their pins lost their access points (DRT-1231) while
# the nets kept their old wires
set scan_enable 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [string match SDFH* [[$inst getMaster] getName]]} {
    set name [[$iterm getNet] getName]
    if {![dict exists $changed $name]} {
      dict set changed $name 1
      incr scan_enable
    }
  }
}
set kept 0
set dropped 0
foreach {name wire} $held {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $changed $name]} {
    $wire attach $net
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "kit_eco: [expr {[dict size $changed] - $scan_enable}] changed nets, $scan_enable more scan-enable nets, $kept nets keep their wires, $dropped wires taken off"
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $reports/${eco_out}_congestion.rpt
check_placement -verbose
global_connect
write_db $eco/$eco_out.odb

# Report the repaired design on the estimates
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/${eco_out}_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/${eco_out}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${eco_out}_timing.rpt
report_stage $eco_out [expr {[clock seconds] - $stage_start}]
