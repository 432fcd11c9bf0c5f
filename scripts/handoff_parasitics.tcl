# Hand-off parasitics
source flow/setup.tcl
set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF)
set method $::env(HANDOFF_PARASITICS)
set corners $::env(HANDOFF_CORNERS)
set work $handoff/work
file mkdir $work
read_db $design
set block [ord::get_db_block]

# Count the signal nets with routed wires
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "handoff: $routed_nets of $signal_nets signal nets of $design are routed"

# Extract the routed wires with the rules that the kit update changed, or estimate global-route wires for a trial
set parasitics $work/$top.spef
if {$method eq "extract"} {
  if {$routed_nets == 0} {
    puts "handoff: FAIL, $design has no routed wires to extract; give HANDOFF_PARASITICS=estimate to try the hand-off on it"
    exit 1
  }
  set rules $::env(HANDOFF_RULES)
  puts "handoff: extracting with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $parasitics
} elseif {$method eq "estimate"} {
  puts "handoff: estimating parasitics on the global-route wires, not extracting them"
  read_libraries slow
  setup_timing
  estimate_parasitics -global_routing -spef_file $parasitics
} else {
  puts "handoff: FAIL, unknown HANDOFF_PARASITICS '$method' (extract or estimate)"
  exit 1
}

# Give each corner its own copy: the kit has one set of rules, so every corner has the same wires
foreach corner $corners {
  file copy -force $parasitics $handoff/${top}_$corner.spef
  puts "handoff: wrote $handoff/${top}_$corner.spef"
}
file delete $parasitics
