# Hand-off constraints and timing model
source flow/setup.tcl
set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)

# Load one corner alone, since with several the fast view takes the slow clock-to-output
read_libraries [dict get {ss slow tt typical ff fast} $corner]
read_db $design
read_spef $handoff/${top}_$corner.spef
set ::clock_tree_built 1

# Read the mode's constraints, which take the mode from the environment
set ::env(SIGNOFF_MODE) $mode
read_sdc $constraints
puts "handoff: $design at $corner in the $mode mode, constraints $constraints"

# Write the constraints flat, with the port budgets' reference registers as this database chose them
if {[info exists ::env(HANDOFF_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(HANDOFF_WRITE_SDC)
  puts "handoff: wrote $::env(HANDOFF_WRITE_SDC)"
}

# Write the timing model of this corner
if {[info exists ::env(HANDOFF_WRITE_LIBERTY)]} {
  set start [clock seconds]
  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_WRITE_LIBERTY)
  puts "handoff: wrote $::env(HANDOFF_WRITE_LIBERTY) in [expr {[clock seconds] - $start}] s"
}
