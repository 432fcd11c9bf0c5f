# Kit update ECO fill and layout stream
source flow/setup.tcl
read_libraries {slow typical fast}
set kit $build/kit_update
set eco $build/eco
set reports $eco/reports
read_db $eco/kit_eco_patch.odb
set ::clock_tree_built 1
set stage_start [clock seconds]

# Fill the empty sites with the fillers of every Vt, as the frozen flow does
set fill_masters {}
foreach vt $vts {
  foreach cell $fill_cells {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _[string map {VT ""} $vt]]
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Save the database and DEF before extraction, which drops the router's patches
write_db $eco/final.odb
write_def $eco/final.def

# Extract with the changed rules, and read the result at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $eco/final.spef
}
# The constraints follow the wires, so that the port budgets' reference register is chosen on them
setup_timing
source $kit/setRC.tcl

# Report timing on the extracted wires
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/kit_eco_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/kit_eco_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/kit_eco_final_timing.rpt
report_clock_skew >> $reports/kit_eco_final_timing.rpt
report_stage kit_eco_final [expr {[clock seconds] - $stage_start}]

# Stream the DEF into the GDS
source flow/stream.tcl
stream_gds $eco/final.def $eco/final.gds $eco $eco/logs/kit_eco_gds.log
