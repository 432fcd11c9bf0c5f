# Fill and layout stream
source flow/setup.tcl
read_libraries {slow typical fast}
read_db $build/5_7_patch.odb
set ::clock_tree_built 1
# The routed repair's wires, which fill leaves alone, so that the port budgets' reference register is chosen on them
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/5_5_eco_routed.spef
}
setup_timing
set stage_start [clock seconds]

# Fill the empty sites with the fillers of every Vt, since the placer keeps each Vt's implant apart (DPL-0050)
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
write_db $build/final.odb
write_def $build/final.def

# Extract once, since the kit has one set of rules, and read the result at each corner
# A parasitics name (read_spef -name) leaves the scenes on estimated wires, so none is given
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $build/final.spef
}

# Report timing on the extracted wires
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/6_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.rpt
report_clock_skew >> $reports/6_final_timing.rpt
report_stage 6_final [expr {[clock seconds] - $stage_start}]

# Draw the routed design without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/6_final.png

# Stream the DEF into the GDS
source flow/stream.tcl
stream_gds $build/final.def $build/final.gds $build $build/logs/6_gds.log
