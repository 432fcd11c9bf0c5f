# Pin order file

# Read the ports of each side in order, one bit a name
proc read_pin_order {path} {
  set order {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2} {
      error "floorplan: $path: unreadable line '$line'"
    }
    lassign $line side entry
    if {$side ni {west east north south}} {
      error "floorplan: $path: unknown side '$side'"
    }
    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $entry -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict lappend order $side "$base\[$bit\]"
      }
    } else {
      dict lappend order $side $entry
    }
  }
  close $file
  return $order
}
