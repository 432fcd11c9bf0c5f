# Banned and changed instance count

# Limits: no banned instance left, and changes to at most 3% of the start's other instances
set changed_share_limit 0.03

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

# Keep the instances with a signal pin, by name
# Fillers, taps and decaps have none; the ECO takes out and puts back the fill, so they are not counted.
proc read_instances {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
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
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets [$net getName]
        }
      }
      dict set instances [$inst getName] [list $master_name {*}[$inst getLocation] [$inst getOrient] [$master isBlock] $nets]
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
  set changes [dict create added 0 removed 0 resized 0 moved 0]
  set banned_changed 0
  set banned_nets [dict create]
  set macros_moved 0
  dict for {name record} $start {
    lassign $record master x y orient is_block
    set was_banned [dict exists $banned $master]
    if {$was_banned} {
      incr start_banned
    } else {
      incr others
    }
    if {![dict exists $eco $name]} {
      set change removed
    } else {
      lassign [dict get $eco $name] new_master new_x new_y new_orient
      if {$new_master ne $master} {
        set change resized
      } elseif {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
        set change moved
        if {$is_block} {
          incr macros_moved
        }
      } else {
        continue
      }
    }
    if {$was_banned} {
      incr banned_changed
      foreach net [lindex $record 5] {
        dict set banned_nets $net 1
      }
    } else {
      dict incr changes $change
    }
  }

  # Count every added instance as a change, and show how many of them sit on a changed banned instance's net
  set added_at_banned 0
  dict for {name record} $eco {
    if {![dict exists $start $name]} {
      dict incr changes added
      foreach net [lindex $record 5] {
        if {[dict exists $banned_nets $net]} {
          incr added_at_banned
          break
        }
      }
    }
  }
  set changed [tcl::mathop::+ {*}[dict values $changes]]
  set share [expr {$others > 0 ? double($changed) / $others : 1.0}]
  puts "count_banned: start has $start_banned banned and $others other instances; $banned_changed banned instances changed"
  puts "count_banned: $added_at_banned of the added instances connect to a net of a changed banned instance"
  puts "count_banned: macros moved $macros_moved"
  result changed [expr {$share <= $changed_share_limit}] [format "%d other instances changed (added %d, removed %d, resized %d, moved %d), %.2f%% of %d against %.0f%%" \
    $changed [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved] \
    [expr {100 * $share}] $others [expr {100 * $changed_share_limit}]]
}

# Give the verdict
if {$failures} {
  puts "count_banned: FAIL, $failures of the checks failed"
  exit 1
}
puts "count_banned: PASS"
