# Hand-off pin order

# Expand the pin order file into its port names, one bit a name
source flow/pin_order.tcl
proc pin_order_ports {path} {
  return [concat {*}[dict values [read_pin_order $path]]]
}

# Print the ports that a view lacks or adds against the expected list, and return their count
proc compare_ports {view found expected} {
  set missing {}
  set extra {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    puts "handoff: $view lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    puts "handoff: $view has [llength $extra] ports that the pin order lacks: [lrange $extra 0 9]"
  }
  return [expr {[llength $missing] + [llength $extra]}]
}
