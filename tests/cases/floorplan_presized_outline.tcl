# Floorplan with the outline sized before the scan swap
source flow/setup.tcl
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count each scan flop at the area of its plain twin, as synthesis left it
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {^SDFHx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "case: no DFFHQNx${drive}_ASAP7_75t_$vt"
    }
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the starting utilization of that area, rounded to a site across and to 2.16 um upward
set core_area [expr {$area / $utilization}]
set width [expr {(-$core_margin + sqrt($core_margin ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_width [expr {round($width / 0.054) * 0.054}]
set core_height [expr {round(($aspect_ratio * $core_width + $core_margin) / 2.16) * 2.16}]
puts [format "case: %.0f um2 before the swap, core %.3f x %.3f um" $area $core_width $core_height]

# Replace the outline, leaving rows and placement as they are
set margin [expr {round($core_margin * $dbu)}]
set core_x [expr {round($core_width * $dbu)}]
set core_y [expr {round($core_height * $dbu)}]
set die [odb::Rect]
$die init 0 0 [expr {$core_x + 2 * $margin}] [expr {$core_y + 2 * $margin}]
$block setDieArea $die
set core [odb::Rect]
$core init $margin $margin [expr {$margin + $core_x}] [expr {$margin + $core_y}]
$block setCoreArea $core
write_db $::env(CASE_OUTPUT)
