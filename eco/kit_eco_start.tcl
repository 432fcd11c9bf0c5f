# Kit update ECO start
source flow/setup.tcl
read_libraries {slow typical fast}
set kit $build/kit_update
set eco $build/eco
set reports $eco/reports
file mkdir $reports
read_db $eco/start.odb
set ::clock_tree_built 1
set stage_start [clock seconds]

# Extract the frozen design with the changed rules and read the result at each corner
# This runs in a session of its own and writes no database, because extraction drops the router's patches from the
# database in memory, and a database written after it fails detailed routing (pin not visited)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/start.spef
foreach corner $::loaded_corners {
  read_spef -corner $corner $eco/start.spef
}
# The constraints follow the wires, so that the port budgets' reference register is chosen on them
setup_timing
source $kit/setRC.tcl

# Report the frozen design at the new capacitance
report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $reports/kit_eco_start_timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $reports/kit_eco_start_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/kit_eco_start_timing.rpt
report_stage kit_eco_start [expr {[clock seconds] - $stage_start}]
