# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_2048x39}

# Threshold voltages; the first one gives the flops and tie cells
set vts [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : "LVT RVT SLVT"}]
set primary_tag [string map {VT ""} [lindex $vts 0]]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_tag
set tie_low_cell TIELOx1_ASAP7_75t_$primary_tag

# Design and build folder
set top $::env(QM_TOP)
set build $::env(QM_BUILD)
set reports $build/reports
set threads $::env(FLOW_THREADS)
set sdc_file flow/queue_manager.sdc
file mkdir $reports

# Liberty files of one corner (SS, TT or FF) for every Vt
proc kit_libraries {corner} {
  global lib_dir vts
  set files {}
  foreach vt $vts {
    foreach family {AO_ OA_ SIMPLE_} {
      lappend files $lib_dir/asap7sc7p5t_${family}${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM views, typical only in the kit, so every corner takes the same ones
proc macro_libraries {} {
  global lib_dir macro_masters
  return [lmap master $macro_masters {string cat $lib_dir/$master.lib}]
}

# Synthesis
set clock_period_ps 1250
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8
set slvt_share_max 0.25

# Floorplan
set utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16

# Macros sit on the site grid across and on the M4 tracks upward, so their pins meet the tracks
set macro_grid {0.054 0.048}
set macro_halo {2.16 1.08}
set pin_keepout 4.32
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin sides by port name
set pin_sides {
  west  {in_* crd_*}
  north {vd_*}
  east  {eg_*}
  south {ahb_* clk hclk rst_n hrst_n scan_en test_mode scan_in* scan_out*}
}

# Routing layers for signals and the power grid
set signal_layers {M1 M7}
set grid_layers {M8 M9}
set min_routing_layer M2
set min_clock_layer M4

# Placement
set place_density 0.60
set timing_driven_overflow 30

# Clock tree
# Estimate clock wires on M5 (19 ohm/um), where the tree is routed, instead of the platform's 51 ohm/um mix
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_$primary_tag
set clock_buffers [list BUFx12f_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx4_ASAP7_75t_$primary_tag]
set clock_cluster_size 24
set clock_cluster_diameter 50
set sram_clock_pin clk

# Timing repair after the tree and at global route
# Slew and capacitance margins buffer long nets before routing, where the extracted wires of the last run broke
# the slew limit on 1,138 pins. A fanout bound of 24 is not set: repair_design met it with chains of HB3xp67 and
# BUFx2 buffers, and the placed design went from -388 ps to -902 ps.
set setup_margin 0
set hold_margin 10
set slew_margin 20
set cap_margin 20
set repair_tns_percent 20
set max_buffer_percent 10
set max_utilization 70

# Global and detailed routing
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set route_congestion_iterations 100
set detailed_route_end_iteration 64

# Fill and layout stream
set fill_cells [list FILLERxp5_ASAP7_75t_$primary_tag FILLER_ASAP7_75t_$primary_tag]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set gds_libraries [lmap vt $vts {string cat $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds}]
set gds_allow_empty {fakeram7_.*}

# Scan chains per clock, numbered in this order: 0 to 6 on clk, 7 on hclk
set scan_chains {clk 7 hclk 1}

# Synchronizer stages by instance name: prefix, stage number and bit
set synchronizer_stage_pattern {^(.*)[./]stage_([0-9]+)(\[[0-9]+\])?}

# Read the kit's LEF views
proc read_kit {} {
  global tech_lef lef_dir vts macro_masters
  read_lef $tech_lef
  foreach vt $vts {
    set tag [string map {VT ""} $vt]
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# Load the slow corner, and the typical and fast ones for the stages that repair hold
proc read_libraries {{corners slow}} {
  global platform_dir threads
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach file [concat [kit_libraries $kit_corner] [macro_libraries]] {
      read_liberty -corner $corner $file
    }
  }
}

# Set wire parasitics, don't-use cells and constraints on a linked design
proc setup_timing {} {
  global platform_dir sdc_file
  source $platform_dir/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  source flow/dont_use.tcl
  set_dont_use $dont_use_cells
  read_sdc $sdc_file
}

# Print a stage's run time, setup slack at the slow corner and hold slack at the worst loaded corner, area and utilization, and keep the line
proc report_stage {stage seconds} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
  set hold_corner [lindex $::loaded_corners end]
  set hold_slack [sta::worst_slack -min -scene $hold_corner]
  foreach corner $::loaded_corners {
    set slack [sta::worst_slack -min -scene $corner]
    if {$slack < $hold_slack} {
      set hold_corner $corner
      set hold_slack $slack
    }
  }
  set line [format "%s: %d s, setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (%s), cells %.0f um2, utilization %.1f%%" \
    $stage $seconds [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    $hold_slack [sta::total_negative_slack -min -scene $hold_corner] $hold_corner $cell_area $utilization]
  puts $line
  set file [open $reports/stages.rpt a]
  puts $file $line
  close $file
}
