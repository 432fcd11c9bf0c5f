# Detailed route and rule check helpers
# The router can stop with DRT-1231 (a pin without access point) on a net that no change touched. The wires of each
# net that it names are then taken off, and the route runs again. The error carries only its code, so the router
# writes to a file of its own, which names the pins.
proc route_detail {name log_stem drc_report} {
  global detailed_route_end_iteration
  set block [ord::get_db_block]
  set attempts 0
  set access_rounds 8
  while 1 {
    set route_log ${log_stem}_[expr {$attempts + 1}].log
    file delete $route_log
    utl::redirectFileAppendBegin $route_log
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_end_iteration -drc_report_iter_step 10 -verbose 1
    } message]
    utl::redirectFileEnd
    set file [open $route_log]
    set output [read $file]
    close $file
    puts -nonewline $output
    if {!$failed} {
      return $attempts
    }
    incr attempts
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempts > $access_rounds || [llength $pins] == 0} {
      error "$name: detailed route failed in attempt $attempts: $message"
    }
    foreach {match pin_name} $pins {
      # The router prints the database's own name, escapes included
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$name: detailed route failed on $pin_name, which has no net: $message"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$name: $pin_name had no access point, wires of [$net getName] taken off, attempt [expr {$attempts + 1}]"
    }
  }
}

# Markers of the router's rule check inside one box, in database units
# Returns a list of dicts with type, layer, box (um) and sources, one for each marker.
proc routing_markers {name report box} {
  set block [ord::get_db_block]
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name $name
  set count [[$block findMarkerCategory $name] getMarkerCount]
  if {![file exists $report]} {
    if {$count != 0} {
      error "$name: $count markers and no report"
    }
    return {}
  }
  set file [open $report]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set markers {}
  set marker {}
  foreach line $lines {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set marker [dict create type $type]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      dict set marker sources [string trim $sources]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {![dict exists $marker type] || ![dict exists $marker sources]} {
        error "$name: a marker without type or sources in $report: $line"
      }
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } elseif {[string trim $line] ne ""} {
      error "$name: unparsed line in $report: $line"
    }
  }
  if {[llength $markers] != $count} {
    error "$name: [llength $markers] markers read from $report, $count counted"
  }
  return $markers
}
