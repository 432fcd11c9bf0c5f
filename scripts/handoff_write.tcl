# Hand-off abstract, netlist and layout
source flow/setup.tcl
set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF)
set work $handoff/work
file mkdir $work $handoff/logs
puts "handoff: writing the abstract, netlist and layout of $design"
read_db $design
set block [ord::get_db_block]

# Write the abstract with every layer that the block uses blocked over its whole area
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
puts "handoff: wrote $handoff/$top.lef"

# Write the netlist without fillers, taps and decaps, which have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/$top.v
puts "handoff: wrote $handoff/$top.v without [llength $physical_only] physical-only masters"

# Write the DEF that the layout stream reads
write_def $work/$top.def

# Stream the DEF into the GDS
source flow/stream.tcl
stream_gds $work/$top.def $handoff/$top.gds $work $handoff/logs/gds.log
puts "handoff: wrote $handoff/$top.gds"
