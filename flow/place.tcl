# Placement
source flow/setup.tcl
source flow/scan.tcl
read_libraries
read_db $build/2_2_power.odb
setup_timing
set_routing_layers -signal $min_routing_layer-[lindex $signal_layers end] -clock $min_clock_layer-[lindex $signal_layers end]

# Place timing driven, with the ports fixed
# Reweight the nets once, at 30% overflow: each timing pass rebuffers every net, 5 minutes at 65,000 cells
set start [clock seconds]
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_driven_overflow -density $place_density
puts "place: global placement took [expr {[clock seconds] - $start}] s"
write_db $build/3_1_global_place.odb

# Stitch the scan chains by location
stitch_scan_chains $scan_chains $reports/scan_chains.txt

# Buffer the ports and the tie cells, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_tag
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout $tie_high_cell/H
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
write_db $build/3_2_resized.odb

# Legalize, and connect the supply pins of the cells that repair added
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/3_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded > $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [format "place: WNS %.1f ps, TNS %.1f ps at the slow corner" $worst $total]
puts $summary
report_design_area
set file [open $reports/3_place_summary.rpt w]
puts $file $summary
close $file

# Draw the placed design without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/3_place.png
