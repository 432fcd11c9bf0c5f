# Banned and changed instance count

# Limits: no banned instance left, no macro moved, and changes to at most 3% of the start's other instances
# A cell named kit_replace_NAME_N rebuilds the banned instance NAME, and counts with that instance's change when NAME
# was a banned instance of the start and is gone from the ECO; any other added, removed, resized or moved instance
# counts against the 3%.
set changed_share_limit 0.03
set replacement_name {^kit_replace_(.+)_[0-9]+$}

# Read the inputs
foreach name {BANNED_LIST ECO_DESIGN} {
  if {![info exists ::env($name)]} {
    puts "count_banned: FAIL, $name is not set"
    exit 1
  }
}
set eco_design $::env(ECO_DESIGN)
set start_design [expr {[info exists ::env(START_DESIGN)] ? $::env(START_DESIGN) : ""}]
foreach file [concat $::env(BANNED_LIST) $eco_design $start_design] {
  if {![file exists $file]} {
    puts "count_banned: FAIL, $file is missing"
    exit 1
  }
}

# Read the banned masters, one name a line
set banned [dict create]
set file [open $::env(BANNED_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {![regexp {^[A-Za-z0-9_]+$} $name]} {
    puts "count_banned: FAIL, $::env(BANNED_LIST):$line_number is no cell name: $line"
    exit 1
  }
  dict set banned $name 1
}
close $file
if {[dict size $banned] == 0} {
  puts "count_banned: FAIL, $::env(BANNED_LIST) names no cell"
  exit 1
}
puts "count_banned: [dict size $banned] banned masters from $::env(BANNED_LIST)"

# Keep the instances with a signal pin, by name, and the wire of each signal net
# Fillers, taps and decaps have none; the ECO takes out and puts back the fill, so they are not counted.
# A wire is compared by a checksum of its path codes and points.
proc read_instances {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set decoder [odb::dbWireDecoder]
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] none
      continue
    }
    $decoder begin $wire
    set path_items {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      lappend path_items $code
      if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        lappend path_items [$decoder getPoint]
      }
    }
    dict set wires [$net getName] [zlib crc32 $path_items]
  }
  set ::wires($path) $wires
  set signal_masters [dict create]
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $signal_masters $master_name]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      dict set signal_masters $master_name $signal
    }
    if {[dict get $signal_masters $master_name]} {
      dict set instances [$inst getName] [list $master_name {*}[$inst getLocation] [$inst getOrient] [$master isBlock]]
    }
  }
  puts "count_banned: read $path, [dict size $instances] instances with signal pins"
  return $instances
}

proc result {name passed detail} {
  puts [format "%-8s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

set failures 0
set eco [read_instances $eco_design]

# Count the banned instances left, by master
set left [dict create]
dict for {name record} $eco {
  set master [lindex $record 0]
  if {[dict exists $banned $master]} {
    dict incr left $master
  }
}
set left_count [tcl::mathop::+ 0 {*}[dict values $left]]
foreach master [lsort [dict keys $left]] {
  puts "count_banned: left [dict get $left $master] of $master"
}
result banned [expr {$left_count == 0}] "$left_count banned instances in $eco_design"

# Compare with the start by instance name
if {$start_design ne ""} {
  set start [read_instances $start_design]
  set start_banned 0
  set others 0
  set changes [dict create]
  foreach kind {banned others} {
    foreach figure {cells_added cells_removed cells_resized cells_moved} {
      dict set changes $kind $figure 0
    }
  }
  set macros_changed {}
  set changed_instances [dict create banned 0 others 0]
  dict for {name record} $start {
    lassign $record master x y orient is_block
    set kind [expr {[dict exists $banned $master] ? "banned" : "others"}]
    if {$kind eq "banned"} {
      incr start_banned
    } else {
      incr others
    }
    # A resized cell that also moved shows in both figures, as in sign-off's, and counts once against the limit
    set figures {}
    if {![dict exists $eco $name]} {
      lappend figures cells_removed
    } else {
      lassign [dict get $eco $name] new_master new_x new_y new_orient
      if {$new_master ne $master} {
        lappend figures cells_resized
      }
      if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
        lappend figures cells_moved
      }
    }
    if {![llength $figures]} {
      continue
    }
    if {$is_block} {
      lappend macros_changed $name
    }
    foreach figure $figures {
      dict set changes $kind $figure [expr {[dict get $changes $kind $figure] + 1}]
    }
    dict incr changed_instances $kind
  }

  # Count an added cell with its banned instance's change only where that instance was banned and is gone
  set rebuilt [dict create]
  dict for {name record} $eco {
    if {[dict exists $start $name]} {
      continue
    }
    set kind others
    if {[regexp $replacement_name $name -> replaced] && [dict exists $start $replaced] && ![dict exists $eco $replaced] \
      && [dict exists $banned [lindex [dict get $start $replaced] 0]]} {
      set kind banned
      dict set rebuilt $replaced 1
    }
    dict set changes $kind cells_added [expr {[dict get $changes $kind cells_added] + 1}]
    dict incr changed_instances $kind
  }

  # Count the signal nets with a wire that differs from the start's, new and removed nets included
  set start_wires $::wires($start_design)
  set eco_wires $::wires($eco_design)
  set rerouted 0
  dict for {name wire} $eco_wires {
    set start_wire [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : "none"}]
    if {$start_wire ne $wire} {
      incr rerouted
    }
  }
  dict for {name wire} $start_wires {
    if {![dict exists $eco_wires $name] && $wire ne "none"} {
      incr rerouted
    }
  }

  # Print each figure under sign-off's name, split into the banned change and the others
  puts "count_banned: start has $start_banned banned and $others other instances; [dict size $rebuilt] banned instances rebuilt from named cells"
  puts [format "count_banned: %-14s %8s %8s %8s" figure all banned others]
  set changed [dict get $changed_instances others]
  foreach figure {cells_added cells_removed cells_resized cells_moved} {
    set banned_count [dict get $changes banned $figure]
    set other_count [dict get $changes others $figure]
    puts [format "count_banned: %-14s %8d %8d %8d" $figure [expr {$banned_count + $other_count}] $banned_count $other_count]
  }
  puts [format "count_banned: %-14s %8d" nets_rerouted $rerouted]
  result macros [expr {[llength $macros_changed] == 0}] "[llength $macros_changed] macros moved, resized or removed [lrange $macros_changed 0 9]"
  set share [expr {$others > 0 ? double($changed) / $others : 1.0}]
  result changed [expr {$share <= $changed_share_limit}] [format "%d other instances changed (added %d, removed %d, resized %d, moved %d, each counted once), %.2f%% of %d against %.0f%%" \
    $changed [dict get $changes others cells_added] [dict get $changes others cells_removed] [dict get $changes others cells_resized] \
    [dict get $changes others cells_moved] [expr {100 * $share}] $others [expr {100 * $changed_share_limit}]]
}

# Give the verdict
if {$failures} {
  puts "count_banned: FAIL, $failures of the checks failed"
  exit 1
}
puts "count_banned: PASS"
