# Routed design threshold-voltage repair
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/5_4_eco_routed.odb
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]
set db [ord::get_db]
set stage_start [clock seconds]
source flow/dont_use.tcl

# A cell of another Vt has the same footprint and pins, so a Vt swap keeps every wire and the extraction valid
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_4_eco_routed.spef
}
report_stage 5_5_extracted [expr {[clock seconds] - $stage_start}]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Margins in ps; the wires are extracted, so they cover only the pin loads that a swap changes
set vt_setup_margin 3
set vt_hold_margin 3
set vt_rounds 40
# A hold swap goes only to a cell whose output has this much setup slack left
set vt_hold_setup_room 30

# Vt of a master, and the same cell in another Vt, if the kit has it and it may be used
proc vt_of {master} {
  if {[regexp {_(R|L|SL)$} $master match tag]} {
    return $tag
  }
  return ""
}
proc vt_master {master tag} {
  global db dont_use_cells
  set name [regsub {_(R|L|SL)$} $master _$tag]
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  return [$db findMaster $name]
}
proc swap_vt {inst tag} {
  set master [[$inst getMaster] getName]
  set target [vt_master $master $tag]
  if {$target eq "NULL"} {
    return 0
  }
  # The timer follows the swap through the database callbacks
  if {![$inst swapMaster $target]} {
    error "eco_vt: [$inst getName] cannot take [$target getName] in place of $master"
  }
  return 1
}

# The global router's callbacks crash on a swap (addDirtyNet) unless its incremental mode holds the routes
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]
global_route -start_incremental

# Setup: Vt swaps alone
repair_timing -setup -sequence vt_swap -setup_margin $vt_setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_stage 5_5_setup [expr {[clock seconds] - $stage_start}]

# Hold: slow one data cell of each failing path by a Vt step, the one with the most setup slack
# The paths go stale with the first swap, so each round chooses its cells first and then swaps them
set hold_swaps 0
for {set round 0} {$round < $vt_rounds} {incr round} {
  # The paths go stale once slack is asked for, so their data drivers are read out first
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -slack_max $vt_hold_margin] {
    set drivers {}
    # The pins run back from the endpoint, and the data path ends at the launching register's output or a port
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {![$pin is_driver]} {
        continue
      }
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq ""} {
        break
      }
      set db_inst [sta::sta_to_db_inst $inst]
      lappend drivers [get_full_name $pin] $db_inst
      if {[[$db_inst getMaster] isSequential]} {
        break
      }
    }
    lappend candidates $drivers
  }
  set chosen {}
  foreach drivers $candidates {
    set best NULL
    set best_slack $vt_hold_setup_room
    foreach {pin_name db_inst} $drivers {
      set tag [vt_of [[$db_inst getMaster] getName]]
      set setup_slack [get_property [get_pins $pin_name] slack_max]
      if {$tag ne "" && $tag ne "R" && $setup_slack > $best_slack} {
        set best $db_inst
        set best_slack $setup_slack
      }
    }
    if {$best ne "NULL"} {
      dict set chosen [$best getName] $best
    }
  }
  set swapped 0
  dict for {name inst} $chosen {
    incr swapped [swap_vt $inst [dict get {SL L L R} [vt_of [[$inst getMaster] getName]]]]
  }
  if {!$swapped} {
    break
  }
  incr hold_swaps $swapped
}
puts "eco_vt: $hold_swaps hold swaps in $round rounds"
report_stage 5_5_hold [expr {[clock seconds] - $stage_start}]

# Slew: give the driver of each pin over the limit a faster Vt
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set chosen {}
  foreach name [slew_violators] {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst [$driver instance]
      if {[get_full_name $inst] eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      dict set chosen [$db_inst getName] $db_inst
    }
  }
  set swapped 0
  dict for {name inst} $chosen {
    set tag [vt_of [[$inst getMaster] getName]]
    if {$tag ne "" && $tag ne "SL"} {
      incr swapped [swap_vt $inst [dict get {R L L SL} $tag]]
    }
  }
  if {!$swapped} {
    break
  }
  incr slew_swaps $swapped
}
puts "eco_vt: $slew_swaps slew swaps, [llength [slew_violators]] pins still over the limit"

global_route -end_incremental

# Only Vts changed: no cell added, removed or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: $name was added"
  }
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "eco_vt: $name moved"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[regsub {_(R|L|SL)$} $now ""] ne [regsub {_(R|L|SL)$} $master ""]} {
      error "eco_vt: $name went from $master to $now, not only its Vt"
    }
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco_vt: [expr {[dict size $before] - [llength [$block getInsts]]}] cells were removed"
}
puts "eco_vt: $changed cells took another Vt"
write_db $build/5_5_vt.odb
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/5_5_vt_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $reports/5_5_vt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_5_vt_timing.rpt
report_stage 5_5_vt [expr {[clock seconds] - $stage_start}]
