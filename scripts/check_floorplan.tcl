# Floorplan and scan check

# Read the settings and the placed design
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/setup.tcl"}]
set design $::env(CHECK_DESIGN)
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "[file dirname $design]/2_1_floorplan.odb"}]
foreach file [list $settings $design $floorplan] {
  if {![file exists $file]} {
    error "check_floorplan: $file is missing"
  }
}
set ::env(QM_TOP) queue_manager
set ::env(QM_BUILD) [file dirname $design]
set ::env(FLOW_THREADS) 1
source $settings
puts "check_floorplan: $design and $floorplan against $settings"
if {[file extension $design] eq ".def"} {
  read_kit
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Settings against the specification's targets
result settings [expr {abs($utilization - 0.52) < 0.005 && $aspect_ratio == 1.5}] "utilization $utilization, aspect $aspect_ratio"
result layers [expr {$signal_layers eq {M1 M7} && $grid_layers eq {M8 M9}}] "signals $signal_layers, grid $grid_layers"
result chains [expr {$scan_chains eq {clk 7 hclk 1}}] "chains $scan_chains"

# Outline, 1.5 times as tall as wide
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
result outline [expr {abs($ratio - 1.5) < 0.015}] [format "%.1f x %.1f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

# Starting utilization: cells and macros of the floorplan's netlist, scan flops included, over its core, taps left out
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set netlist_area 0.0
set floorplan_scan_flops 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    incr floorplan_scan_flops
  }
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$floorplan_block getCoreArea]
set start_width [microns [$start_core dx]]
set start_height [microns [$start_core dy]]
set start [expr {$netlist_area / $dbu / $dbu / ($start_width * $start_height)}]

# Allow what rounding the core width to a site and its height to 2.16 um can move it by
set site_width [microns [[[lindex [$floorplan_block getRows] 0] getSite] getWidth]]
set height_step 2.16
set rounding [expr {$utilization * ($site_width / 2 / $start_width + ($height_step + $aspect_ratio * $site_width) / 2 / $start_height)}]
result start [expr {$floorplan_scan_flops > 0 && abs($start - $utilization) <= $rounding}] \
  [format "%.2f%% of a %.3f x %.3f um core with %d scan flops, target %.0f%% to within %.2f%%" \
    [expr {100 * $start}] $start_width $start_height $floorplan_scan_flops [expr {100 * $utilization}] [expr {100 * $rounding}]]

# Utilization of cells, taps and macros over the core after placement
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set used [expr {$area / ([$core dx] * double([$core dy]))}]
result utilization [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.06}] [format "%.1f%% of the core after placement, started at %.1f%%" [expr {100 * $used}] [expr {100 * $start}]]

# Macros upright or mirrored about the vertical axis, on the grid, inside the core
lassign $macro_grid step_x step_y
set bad {}
foreach inst $macros {
  lassign [$inst getLocation] x y
  set off_x [expr {($x - [$core xMin]) % round($step_x * $dbu)}]
  set off_y [expr {$y % round($step_y * $dbu)}]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getOrient] ni {R0 MY} || $off_x || $off_y || !$inside} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result macros [expr {[llength $macros] == 19 && ![llength $bad]}] "[llength $macros] macros[expr {[llength $bad] ? ", off grid, rotated or outside: $bad" : ", R0 or MY, on the grid"}]"

# Data macros: a row of MY and R0 pairs along each of the south and north core edges
set rows {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$box yMin] == [$core yMin] ? "south" : ([$core yMax] - [$box yMax] < 0.3 * $dbu ? "north" : "inside")}]
  dict lappend rows $edge [list [$box xMin] [$inst getOrient]]
}
set order {}
foreach edge {south north} {
  set row [expr {[dict exists $rows $edge] ? [lsort -integer -index 0 [dict get $rows $edge]] : {}}]
  lappend order [join [lmap macro $row {lindex $macro 1}] ,]
}
result data_rows [expr {[dict size $rows] == 2 && [lsort -unique $order] eq "MY,R0,MY,R0"}] "south [lindex $order 0], north [lindex $order 1]"

# Halos: no standard cell and no row inside a macro's keep-out
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
    [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]]
}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach row [$block getRows] {
  lappend boxes [$row getBBox]
}
set intruders 0
foreach box $boxes {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      incr intruders
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result channels [expr {$soft >= [dict size $rows] * 4}] "$soft soft blockages along the data macros' pin edges"
result halos [expr {$intruders == 0}] "$intruders cells or rows inside [llength $keepouts] keep-outs of $halo_x x $halo_y um"

# Pin sides by port name, and signal pins on M1 to M7
set expected {in_* west crd_* west vd_* north eg_* east ahb_* south clk south hclk south rst_n south hrst_n south scan_* south test_mode south}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set side ""
  foreach {pattern wanted} $expected {
    if {[string match $pattern $name]} {
      set side $wanted
    }
  }
  set found ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set number [string range $layer 1 end]
      if {[$box xMin] <= [$die xMin]} { set found west }
      if {[$box xMax] >= [$die xMax]} { set found east }
      if {[$box yMin] <= [$die yMin]} { set found south }
      if {[$box yMax] >= [$die yMax]} { set found north }
      if {![string match M* $layer] || $number > 7} { set found "$found on $layer" }
    }
  }
  if {$side eq "" || $found ne $side} {
    lappend misplaced "$name ($found)"
  }
}
result pins [expr {$ports > 0 && ![llength $misplaced]}] "$ports ports[expr {[llength $misplaced] ? ", wrong side or layer: [lrange $misplaced 0 9]" : " on their sides"}]"

# Supply wires layer by layer: rails on M1 and M2, straps on the grid layers only
# A via stack's landing pad is no longer than the widest grid strap is wide, so any longer wire is a strap.
set grid_width 0
set wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set width [expr {min([$wire getDX], [$wire getDY])}]
      set length [expr {max([$wire getDX], [$wire getDY])}]
      if {$layer in $grid_layers} {
        set grid_width [expr {max($grid_width, $width)}]
      }
      lappend wires [list [$net getName] $layer [$wire getWireShapeType] $length]
    }
  }
}
set straps {}
set rails {}
set pads 0
foreach wire $wires {
  lassign $wire net layer shape length
  if {$layer in {M1 M2} && $shape eq "FOLLOWPIN"} {
    dict incr rails $net,$layer
  } elseif {$length <= $grid_width} {
    incr pads
  } else {
    dict incr straps $net,$layer
  }
}
set layer_counts [join [lmap {key count} $straps {string cat "$count on $key"}] ", "]
puts "check_floorplan: supply straps [expr {$layer_counts eq "" ? "none" : $layer_counts}]; rails [join [lmap {key count} $rails {string cat "$count on $key"}] ", "]; $pads via pads"

set missing {}
foreach net {VDD VSS} {
  foreach layer {M1 M2} {
    if {![dict exists $rails $net,$layer]} {
      lappend missing $net,$layer
    }
  }
}
result rails [expr {![llength $missing]}] [expr {[llength $missing] ? "no rails for $missing" : "VDD and VSS rails on M1 and M2"}]

set missing {}
foreach net {VDD VSS} {
  foreach layer $grid_layers {
    if {![dict exists $straps $net,$layer]} {
      lappend missing $net,$layer
    }
  }
}
result grid [expr {![llength $missing]}] [expr {[llength $missing] ? "no straps for $missing" : "VDD and VSS straps on $grid_layers"}]

set stray {}
dict for {key count} $straps {
  if {[lindex [split $key ,] 1] ni $grid_layers} {
    lappend stray "$count on $key"
  }
}
result straps [expr {![llength $stray]}] [expr {[llength $stray] ? "supply straps off $grid_layers: [join $stray {, }]" : "no supply strap off $grid_layers"}]

# Supply pins on the upper grid layer
set pin_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers $net,[[$box getTechLayer] getName] 1
      }
    }
  }
}
set upper [lindex $grid_layers end]
result supply_pins [expr {[lsort [dict keys $pin_layers]] eq [list VDD,$upper VSS,$upper]}] "supply pins on [lsort [dict keys $pin_layers]]"

# Net driven onward through buffers and inverters: the pins it finally reaches
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
    }
    set net $next
  }
  return ""
}

# Chains: each scan input reaches its scan output through scan flops of one clock
set on_chain {}
set chain_faults {}
set scan_enabled {}
foreach iterm [reached [[$block findBTerm scan_en] getNet]] {
  dict set scan_enabled $iterm 1
}
set clock_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend chain_faults "[$inst getName] is not a scan flop"
  }
}
foreach {clock count} $scan_chains {
  for {set i 0} {$i < $count} {incr i} {
    lappend clock_of $clock
  }
}
for {set chain 0} {$chain < [llength $clock_of]} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set next [lsearch -all -inline -regexp [lmap term [reached $net] {expr {[string match *BTerm* $term] ? "port:[$term getName]" : "[$term getInst] [[$term getMTerm] getName]"}}] { SI$|^port:scan_out}]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops: $next"
      break
    }
    set target [lindex $next 0]
    if {[string match port:* $target]} {
      if {$target ne "port:scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $target"
      }
      break
    }
    set inst [lindex $target 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ne [lindex $clock_of $chain]} {
      lappend chain_faults "[$inst getName] on $clock in chain $chain"
    }
    if {![dict exists $scan_enabled [$inst findITerm SE]]} {
      lappend chain_faults "[$inst getName] has SE off scan_en"
    }
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {[regexp $synchronizer_stage_pattern $last -> prefix stage] && $stage == 0} {
    lappend chain_faults "chain $chain ends on the first synchronizer stage $last"
  }
  puts "check_floorplan: chain $chain, $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $scan_enabled [$inst findITerm SE]]} {
    lappend chain_faults "clock gate [$inst getName] has SE off scan_en"
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "[$inst getName] is on no chain"
    }
  }
}
result scan [expr {$scan_flops > 0 && ![llength $chain_faults]}] "$scan_flops scan flops on [llength $clock_of] chains[expr {[llength $chain_faults] ? ", [llength $chain_faults] faults: [lrange $chain_faults 0 4]" : ""}]"

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
