# Floorplan
source flow/setup.tcl
source flow/scan.tcl

# Read the netlist
read_kit
read_libraries
read_verilog $build/synth.v
link_design $top
setup_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops first, since the outline is sized from the netlist as it is placed
swap_scan_flops

# Add up standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core for the starting utilization, with the die 1.5 times as tall as wide
set site_width 0.054

# Keep heights to multiples of 2.16 um, which is both 8 rows and 45 M4 tracks
set grid_step 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {(-$core_margin + sqrt($core_margin ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_width [expr {round($width / $site_width) * $site_width}]
set core_height [expr {round(($aspect_ratio * $core_width + $core_margin) / $grid_step) * $grid_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: starting utilization %.2f%%, cells and macros %.0f um2 over a core of %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$cell_area + $macro_area}] [expr {$core_width * $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_macros [macros_of fakeram7_256x256]
set link_macros [macros_of fakeram7_256x32]
set table_macros [macros_of fakeram7_2048x39]
set descriptor [lsearch -inline $table_macros *descriptor*]
set flow_tables [lsearch -all -inline -not $table_macros *descriptor*]
if {[llength $data_macros] != [llength $link_macros] || [llength $flow_tables] != 2 || $descriptor eq ""} {
  error "floorplan: expected a link macro per bank, a descriptor and two flow tables, found $data_macros $link_macros $table_macros"
}

# Place a macro at core coordinates, on the site grid and with its pins on M4 tracks
proc put_macro {name x y orientation} {
  global core_margin macro_grid
  lassign $macro_grid step_x step_y
  set x [expr {$core_margin + floor($x / $step_x + 1e-6) * $step_x}]
  set y [expr {$core_margin + floor($y / $step_y + 1e-6) * $step_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Data macros: rows of mirrored pairs along the south and north edges, pin edges facing a shared channel
set data_width 33.25
lassign $macro_halo halo_x halo_y
set banks [llength $data_macros]
if {$banks % 4} {
  error "floorplan: $banks data macros do not make two rows of mirrored pairs"
}
set per_row [expr {$banks / 2}]
set pairs [expr {$per_row / 2}]
set pin_channel [expr {($core_width - $per_row * $data_width - ($pairs - 1) * 2 * $halo_x) / $pairs}]
set data_height 84.0
set north_y [expr {floor(($core_height - $data_height) / $grid_step) * $grid_step}]
set channels {}
for {set bank 0} {$bank < $banks} {incr bank} {
  set row [expr {$bank / $per_row}]
  set slot [expr {$bank % $per_row}]
  set pair [expr {$slot / 2}]
  set pair_x [expr {$pair * (2 * $data_width + $pin_channel + 2 * $halo_x)}]
  if {$slot % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $data_width + $pin_channel}]
    set orientation R0
    lappend channels [list [expr {$pair_x + $data_width}] [expr {$row ? $north_y : 0}] [expr {$pair_x + $data_width + $pin_channel}] [expr {$row ? $north_y + $data_height : $data_height}]]
  }
  put_macro [lindex $data_macros $bank] $x [expr {$row ? $north_y : 0}] $orientation
}

# Link macros: two columns facing each other across the dequeue, west of the east pin channel's mouth
set link_width 8.36
set link_height 42.0
set dequeue_channel 19.6
set east_mouth [lindex $channels 1 0]
set link_east_x [expr {$east_mouth - $halo_x - $link_width}]
set link_west_x [expr {$link_east_x - $dequeue_channel - $link_width}]
set per_column [expr {($banks + 1) / 2}]
set link_gap [expr {($north_y - $data_height - 2 * $halo_y - $per_column * $link_height) / ($per_column + 1)}]
if {$link_gap < 0} {
  error "floorplan: $per_column link macros do not fit the middle band"
}
set step_y [lindex $macro_grid 1]
set link_pitch [expr {ceil(($link_height + $link_gap) / $step_y) * $step_y}]
set link_y [expr {ceil(($data_height + $halo_y + $link_gap) / $step_y) * $step_y}]
for {set bank 0} {$bank < $banks} {incr bank} {
  set y [expr {$link_y + ($bank % $per_column) * $link_pitch}]
  if {$bank < $per_column} {
    put_macro [lindex $link_macros $bank] $link_west_x $y MY
  } else {
    put_macro [lindex $link_macros $bank] $link_east_x $y R0
  }
}

# Descriptor facing the walker in front of the links; flow tables facing each other across the table logic
set table_width 20.33
set table_height 166.6
set walker_channel 8.0
set table_channel 12.0
set table_y [expr {($north_y + $data_height - $table_height) / 2}]
set descriptor_x [expr {$link_west_x - $walker_channel - $table_width}]
set flow_table_1_x [expr {$descriptor_x - 2 * $halo_x - $table_width}]
set flow_table_0_x [expr {$flow_table_1_x - $table_channel - $table_width}]
if {$flow_table_0_x < 20.0} {
  error "floorplan: the tables leave the ingress only [format %.1f $flow_table_0_x] um"
}
put_macro $descriptor $descriptor_x $table_y MY
put_macro [lindex $flow_tables 1] $flow_table_1_x $table_y R0
put_macro [lindex $flow_tables 0] $flow_table_0_x $table_y MY

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the placer off the strips along the data macros' pin edges, where their nets leave the channels
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set low [expr {$core_margin + $y0}]
  set high [expr {$core_margin + $y1}]
  set west [expr {$core_margin + $x0 + $halo_x}]
  set east [expr {$core_margin + $x1 - $halo_x}]
  create_blockage -region [list $west $low [expr {$west + $pin_keepout}] $high] -soft
  create_blockage -region [list [expr {$east - $pin_keepout}] $low $east $high] -soft
}

# Cut rows under the halos and add taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins of one side evenly along a span, in the given order, on the layer's tracks
proc place_side {side ports from to} {
  global pin_layer_horizontal pin_layer_vertical die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$offset + round(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
    switch $side {
      west { place_pin -pin_name $port -layer $layer -location [list 0.15 $along] -pin_size {0.3 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $port -layer $layer -location [list [expr {$die_width - 0.15}] $along] -pin_size {0.3 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $along 0.15] -pin_size {0.024 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $layer -location [list $along [expr {$die_height - 0.15}]] -pin_size {0.024 0.3} -force_to_die_boundary }
    }
    incr index
  }
}

# Read the pin order and check it against the sides of the setup
source flow/pin_order.tcl
set pin_order_file flow/pin_order.txt
if {[info exists ::env(QM_PIN_ORDER)]} {
  set pin_order_file $::env(QM_PIN_ORDER)
}
set ports_by_side [read_pin_order $pin_order_file]

# Every signal port once, on the side that the setup gives it
set listed {}
dict for {side names} $ports_by_side {
  foreach name $names {
    if {[dict exists $listed $name]} {
      error "floorplan: port $name is listed twice in $pin_order_file"
    }
    dict set listed $name $side
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set found ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $side
      }
    }
  }
  if {$found eq ""} {
    error "floorplan: port $name has no side"
  }
  if {![dict exists $listed $name]} {
    error "floorplan: port $name is missing from $pin_order_file"
  }
  if {[dict get $listed $name] ne $found} {
    error "floorplan: port $name is on the [dict get $listed $name] side in $pin_order_file, not $found"
  }
  dict unset listed $name
}
if {[dict size $listed] > 0} {
  error "floorplan: $pin_order_file lists ports that the design lacks: [dict keys $listed]"
}

# Ingress and credits west, egress east, both along the middle band
set band_low [expr {$core_margin + $data_height + $halo_y}]
set band_high [expr {$core_margin + $north_y - $halo_y}]
place_side west [dict get $ports_by_side west] $band_low $band_high
place_side east [dict get $ports_by_side east] $band_low $band_high

# Verdicts north over the west pin channel, beside the walker
lassign [lindex $channels 0] x0 y0 x1 y1
place_side north [dict get $ports_by_side north] [expr {$core_margin + $x0}] [expr {$core_margin + $x1}]

# AHB, clocks, resets and test south over the east pin channel
lassign [lindex $channels 1] x0 y0 x1 y1
place_side south [dict get $ports_by_side south] [expr {$core_margin + $x0}] [expr {$core_margin + $x1}]

# Report and save
report_design_area
write_db $build/2_1_floorplan.odb
