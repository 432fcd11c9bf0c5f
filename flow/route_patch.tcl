# Routing patch
# Applies hand edits to routed nets' wires, then checks around each listed sign-off marker and each edited net.
# PATCH_IN and PATCH_OUT name the databases, PATCH_LIST the edits, PATCH_STAGE the reports, PATCH_REPORTS their
# folder. A list line is one of:
#   marker X Y LAYER        a routing marker of sign-off, in um
#   edit NET {OLD} {NEW}    a statement of the net's DEF routing, as write_def gives it, and its replacement
#                           (empty to take it out); each old statement must match exactly once
source flow/setup.tcl
source flow/route_detail.tcl
set stage $::env(PATCH_STAGE)
set reports $::env(PATCH_REPORTS)
file mkdir $reports

# The list, read before the design so that a bad line fails at once
set markers {}
set edits {}
set file [open $::env(PATCH_LIST)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[catch {llength $line} count]} {
    error "$stage: unparsed line $number of $::env(PATCH_LIST): $line"
  }
  set kind [lindex $line 0]
  if {$kind eq "marker" && $count == 4 && [string is double -strict [lindex $line 1]] \
      && [string is double -strict [lindex $line 2]] && [regexp {^M[0-9]$} [lindex $line 3]]} {
    lappend markers [lrange $line 1 3]
  } elseif {$kind eq "edit" && $count == 4 && [lindex $line 2] ne ""} {
    dict lappend edits [lindex $line 1] [lrange $line 2 3]
  } else {
    error "$stage: unparsed line $number of $::env(PATCH_LIST): $line"
  }
}
close $file
puts "$stage: [llength $markers] markers and [dict size $edits] nets to edit"

read_db $::env(PATCH_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Each edited net's routing, from the design's DEF
if {[dict size $edits] > 0} {
  set full_def $reports/${stage}_full.def
  write_def $full_def
  set routing {}
  set file [open $full_def]
  set in_nets 0
  set net ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [expr {[dict exists $edits $name] ? $name : ""}]
      set routed 0
    }
    if {$net eq ""} {
      continue
    }
    set text [string trim $line]
    set last [string match {*;} $text]
    set text [string trim [string trimright $text {;}]]
    if {[regexp {^\+ ROUTED (.*)$} $text -> statement]} {
      set routed 1
      dict lappend routing $net "NEW $statement"
    } elseif {$routed && [string match "NEW *" $text]} {
      dict lappend routing $net $text
    } elseif {$routed && $text ne ""} {
      error "$stage: unexpected line in the routing of $net: $line"
    }
    if {$last} {
      set net ""
    }
  }
  close $file
  file delete $full_def

  # Edit the statements and read the edited nets back
  set patch_def $reports/${stage}_patch.def
  set out [open $patch_def w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $out "UNITS DISTANCE MICRONS $dbu ;\nNETS [dict size $edits] ;"
  dict for {name changes} $edits {
    if {![dict exists $routing $name]} {
      error "$stage: $name has no routing in the design"
    }
    set statements [dict get $routing $name]
    foreach change $changes {
      lassign $change old new
      set found [lsearch -all -exact $statements $old]
      if {[llength $found] != 1} {
        error "$stage: [llength $found] statements of $name match '$old'"
      }
      if {$new eq ""} {
        set statements [lreplace $statements $found $found]
      } else {
        set statements [lreplace $statements $found $found $new]
      }
      puts "$stage: $name: '$old' -> '$new'"
    }
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set statements [lreplace $statements 0 0 "+ ROUTED [string range [lindex $statements 0] 4 end]"]
    puts $out "- $name [join $statements "\n  "] ;"
  }
  puts $out "END NETS\nEND DESIGN"
  close $out
  read_def -floorplan_initialize $patch_def
  dict for {name changes} $edits {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "$stage: $name has no wire after the patch"
    }
  }
}

# Check around each marker and each edited net's pins
proc box_around {x0 y0 x1 y1} {
  global dbu
  set reach 1.0
  list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
    [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]
}
set boxes {}
foreach marker $markers {
  lassign $marker x y
  lappend boxes [box_around $x $y $x $y]
}
dict for {name changes} $edits {
  set net [$block findNet $name]
  set pins [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
  set x0 [tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap pin $pins { $pin yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap pin $pins { $pin yMax }]]
  lappend boxes [box_around [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
set left 0
set index 0
foreach box $boxes {
  incr index
  foreach marker [routing_markers ${stage}_$index $reports/${stage}_check_$index.rpt $box] {
    set ours [expr {$index <= [llength $markers]}]
    foreach source [dict get $marker sources] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $edits $name]} {
        set ours 1
      }
    }
    set line "[dict get $marker type] on [dict get $marker layer] at [dict get $marker box]: [dict get $marker sources]"
    if {$ours} {
      puts "$stage: marker left: $line"
      incr left
    } else {
      puts "$stage: not on a listed marker or edited net, left alone: $line"
    }
  }
}
if {$left > 0} {
  error "$stage: $left markers on listed places or edited nets"
}
puts "$stage: [llength $boxes] boxes clean, [expr {[clock seconds] - $stage_start}] s"
# The database takes its name last, so that a stage cut off after writing it runs again
write_db $::env(PATCH_OUT).partial
file rename -force $::env(PATCH_OUT).partial $::env(PATCH_OUT)
