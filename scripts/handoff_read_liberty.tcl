# Hand-off timing model read-back in OpenSTA
source scripts/handoff_pins.tcl
set top $::env(QM_TOP)
set view_file $::env(HANDOFF_FILE)
set pin_order $::env(HANDOFF_PIN_ORDER)

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# Refuse a missing or empty model
foreach file [list $view_file $pin_order] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  if {[file size $file] == 0} {
    fail "$file is empty"
  }
}
puts "handoff: reading the timing model $view_file"

# Read the model and find its cell
if {[catch {read_liberty $view_file} message]} {
  fail "$view_file does not load: $message"
}
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
  fail "$view_file holds [llength $cells] cells named $top"
}
set cell [lindex $cells 0]

# List the cell's pins bit by bit, with their timing arcs
set pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend pins [[$members next] bus_name]
    }
    $members finish
  } else {
    lappend pins [$port bus_name]
  }
}
$iterator finish
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  incr arcs
}
puts "handoff: cell [get_full_name $cell], [llength $pins] pins, $arcs timing arc sets"

# Check the pins against the pin order, with the two supply pins beside them
set signal_pins [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
if {[compare_ports "timing model" $signal_pins [pin_order_ports $pin_order]]} {
  fail "the model's pins differ from $pin_order"
}
if {$arcs == 0} {
  fail "$view_file has no timing arcs"
}
puts "handoff: $view_file reads back"
