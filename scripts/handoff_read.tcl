# Hand-off read-back in OpenROAD
source flow/setup.tcl
source scripts/handoff_pins.tcl
set view $::env(HANDOFF_READ)
set view_file $::env(HANDOFF_FILE)
set pin_order $::env(HANDOFF_PIN_ORDER)

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# Run a read and fail with its message
proc try_read {what command} {
  if {[catch {uplevel 1 $command} message]} {
    fail "$what does not load: $message"
  }
}

# Refuse a missing or empty view
foreach file [list $view_file $pin_order] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  if {[file size $file] == 0} {
    fail "$file is empty"
  }
}
set expected [pin_order_ports $pin_order]
puts "handoff: reading the $view view $view_file"

# Link the netlist with the kit's views, for every view that reads onto the netlist
proc link_netlist {corner} {
  global top
  set netlist $::env(HANDOFF_NETLIST)
  read_kit
  read_libraries $corner
  try_read "netlist $netlist" {read_verilog $netlist}
  try_read "netlist $netlist" {link_design $top}
}

# Count the connections of a driver pin other than itself
proc loads_of {name} {
  set block [ord::get_db_block]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    return -1
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
}

switch $view {
  lef {
    # Read the abstract on the technology alone and check its outline and pins
    read_lef $tech_lef
    try_read "abstract $view_file" {read_lef $view_file}
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      fail "$view_file has no macro $top"
    }
    set dbu [[ord::get_db] getDbuPerMicron]
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
      } else {
        lappend signal_pins [$mterm getName]
      }
    }
    puts [format "handoff: macro %s, %.3f x %.3f um, %d signal pins, supply pins %s" $top \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $signal_pins] [lsort $supply_pins]]
    if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
      fail "macro $top has no outline"
    }
    if {[compare_ports abstract $signal_pins $expected]} {
      fail "the abstract's pins differ from $pin_order"
    }
    if {[lsort $supply_pins] ne {VDD VSS}} {
      fail "the abstract's supply pins are [lsort $supply_pins], not VDD and VSS"
    }
  }
  netlist {
    # Link the netlist with the slow corner's Liberty and check its ports
    link_netlist slow
    set block [ord::get_db_block]
    set ports [lmap bterm [$block getBTerms] {$bterm getName}]
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    puts "handoff: linked $top, [llength [$block getInsts]] instances, $macros macros, [llength $ports] ports"
    if {[compare_ports netlist $ports $expected]} {
      fail "the netlist's ports differ from $pin_order"
    }
  }
  spef {
    # Read the parasitics onto the netlist at their own corner
    set corner [dict get {ss slow tt typical ff fast} $::env(HANDOFF_CORNER)]
    link_netlist $corner
    try_read "parasitics $view_file" {read_spef $view_file}
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
      fail "report_parasitic_annotation gave no counts: $report"
    }
    puts "handoff: $unannotated unannotated and $partial partially unannotated drivers at $corner"

    # Allow only drivers that have no load, such as unused SRAM outputs and the tree's dummy loads
    set loaded {}
    foreach line [split $report \n] {
      if {[regexp {^\s+(\S+)\s*$} $line -> name] && [loads_of $name] != 0} {
        lappend loaded $name
      }
    }
    if {[llength $loaded] || $partial > 0} {
      fail "[llength $loaded] loaded drivers have no parasitics ([lrange $loaded 0 4]) and $partial are partial"
    }
  }
  sdc {
    # Refuse a file cut short at a line, which still loads, since write_sdc ends every file with its design rules
    set file [open $view_file]
    set text [read $file]
    close $file
    if {![regexp {\n# Design Rules\n#+\s*(\n[^\n#][^\n]*)*\s*$} $text]} {
      fail "$view_file does not end with the design rules section that write_sdc writes last"
    }

    # Read the mode's constraints onto the netlist and check its clocks
    link_netlist slow
    try_read "constraints $view_file" {read_sdc $view_file}
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    puts "handoff: clocks [join [lmap clock $clocks {format "%s %.1f ps" $clock [get_property [get_clocks $clock] period]}] ", "]"
    if {$clocks ne [lsort $::env(QM_CLOCKS)]} {
      fail "the constraints define the clocks $clocks, not $::env(QM_CLOCKS)"
    }
  }
  default {
    fail "unknown view '$view'"
  }
}
puts "handoff: $view_file reads back"
