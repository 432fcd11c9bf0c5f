# Routed design threshold-voltage repair
# One round reads VT_IN, times it afresh on the extracted wires, swaps Vts and writes VT_OUT. With VT_REPORT set, it
# only times VT_IN and writes the stage's reports.
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/$::env(VT_IN).odb
set ::clock_tree_built 1
set stage_start [clock seconds]

# A Vt swap keeps every pin and wire: the kit's cells differ across Vts only in their implant layers
# The wires come before the constraints, so that the port budgets' reference register is chosen on them
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_5_eco_routed.spef
}
setup_timing
set block [ord::get_db_block]
set db [ord::get_db]
source flow/dont_use.tcl
set round [expr {[info exists ::env(VT_ROUND)] ? $::env(VT_ROUND) : 0}]
report_stage 5_6_vt_$round [expr {[clock seconds] - $stage_start}]

if {[info exists ::env(VT_REPORT)]} {
  # Every cell must stay legal, the implant rows included
  check_placement -verbose
  report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/5_6_vt_timing.rpt
  foreach corner $::loaded_corners {
    report_checks -path_delay min -group_path_count 10 -scenes $corner -format full_clock_expanded >> $reports/5_6_vt_timing.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_6_vt_timing.rpt
  exit
}

# Margins in ps; the wires are extracted, so they cover only the pin loads that a swap changes
set vt_setup_margin 3
set vt_hold_margin 3
# A hold swap goes only to a cell whose output has this much setup slack, and a setup swap to one with this much hold
set vt_setup_room 30
set vt_hold_room 10
# Cells sped up on each failing setup path, the slowest stages first
set vt_cells_per_path 2

# Vt of a master, and the same cell in another Vt if the kit has it and it may be used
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
# Data-path cells only: no register, clock gate, clock buffer or macro
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[vt_of [$master getName]] ne ""}]
}
proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
# Paths as lists of {instance pin delay}, from a full report
proc report_paths {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -digits 3
  set text [sta::redirect_string_end]
  set paths {}
  foreach chunk [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set stages {}
    foreach line [split $chunk "\n"] {
      if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line match delay name pin cell]} {
        lappend stages [list $name $pin $delay]
      }
    }
    lappend paths $stages
  }
  return $paths
}
proc pin_slack {name pin kind} {
  set pins [get_pins -quiet "$name/$pin"]
  if {[llength $pins] == 0} {
    return -1e30
  }
  return [get_property [lindex $pins 0] $kind]
}

# Choose every swap on this round's timing, then make them all, since the timer is not trusted after a swap
set setup_swaps {}
foreach path [report_paths -path_delay max -scenes slow -group_path_count 500 -slack_max $vt_setup_margin] {
  set taken 0
  foreach stage [lsort -real -decreasing -index 2 $path] {
    lassign $stage name pin delay
    set inst [find_cell $name]
    if {$taken >= $vt_cells_per_path || $inst eq "NULL" || ![swappable $inst]} {
      continue
    }
    set tag [vt_of [[$inst getMaster] getName]]
    if {$tag eq "SL" || [dict exists $setup_swaps [$inst getName]] || [pin_slack $name $pin slack_min] < $vt_hold_room} {
      continue
    }
    set target [vt_master [[$inst getMaster] getName] [dict get {R L L SL} $tag]]
    if {$target ne "NULL"} {
      dict set setup_swaps [$inst getName] [list $inst $target]
      incr taken
    }
  }
}
set hold_swaps {}
foreach path [report_paths -path_delay min -group_path_count 500 -slack_max $vt_hold_margin] {
  set best NULL
  set best_slack $vt_setup_room
  foreach stage $path {
    lassign $stage name pin delay
    set inst [find_cell $name]
    if {$inst eq "NULL" || ![swappable $inst] || [dict exists $setup_swaps [$inst getName]]} {
      continue
    }
    set tag [vt_of [[$inst getMaster] getName]]
    set slack [pin_slack $name $pin slack_max]
    if {$tag ne "R" && $slack > $best_slack && [vt_master [[$inst getMaster] getName] [dict get {SL L L R} $tag]] ne "NULL"} {
      set best $inst
      set best_slack $slack
    }
  }
  if {$best ne "NULL"} {
    set tag [vt_of [[$best getMaster] getName]]
    dict set hold_swaps [$best getName] [list $best [vt_master [[$best getMaster] getName] [dict get {SL L L R} $tag]]]
  }
}
# Drivers of the pins over the slew limit take a faster Vt
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_swaps {}
foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst eq "NULL" || ![swappable $inst] || [dict exists $hold_swaps [$inst getName]]} {
      continue
    }
    set tag [vt_of [[$inst getMaster] getName]]
    if {$tag ne "SL" && ![dict exists $setup_swaps [$inst getName]]} {
      set target [vt_master [[$inst getMaster] getName] [dict get {R L L SL} $tag]]
      if {$target ne "NULL"} {
        dict set slew_swaps [$inst getName] [list $inst $target]
      }
    }
  }
}

# Swap, and check that only Vts changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]]
}
foreach {kind swaps} [list setup $setup_swaps hold $hold_swaps slew $slew_swaps] {
  dict for {name swap} $swaps {
    lassign $swap inst target
    puts "eco_vt: $kind, $name from [[$inst getMaster] getName] to [$target getName]"
    if {![$inst swapMaster $target]} {
      error "eco_vt: $name cannot take [$target getName]"
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]]} {
    error "eco_vt: $name changed more than its Vt"
  }
}
puts "eco_vt: round $round, [dict size $setup_swaps] setup, [dict size $hold_swaps] hold and [dict size $slew_swaps] slew swaps"
write_db $build/$::env(VT_OUT).odb
