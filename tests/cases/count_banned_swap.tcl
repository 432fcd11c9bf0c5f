# Banned cells swapped for allowed ones

# Read the inputs
foreach name {CASE_INPUT CASE_OUTPUT CASE_RANKING} {
  if {![info exists ::env($name)]} {
    puts "case: $name is not set"
    exit 2
  }
}
set move_share [expr {[info exists ::env(CASE_MOVE_SHARE)] ? $::env(CASE_MOVE_SHARE) : 0}]
read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Map each banned master to the next one of its function, from the ranking by drive resistance
set replacement [dict create]
set file [open $::env(CASE_RANKING)]
while {[gets $file line] >= 0} {
  if {[regexp {^([A-Za-z0-9_]+): [A-Za-z0-9_]+ \S+ \S+, ([A-Za-z0-9_]+) } $line -> banned next]} {
    dict set replacement $banned $next
  }
}
close $file
puts "case: [dict size $replacement] banned masters have a stronger cell of the same function"

# Swap every banned instance that has a replacement
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $replacement $name]} {
    continue
  }
  set master [$db findMaster [dict get $replacement $name]]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    incr kept
    continue
  }
  incr swapped
}
puts "case: swapped $swapped banned instances, kept $kept"

# Move a share of the other instances by one site, to exceed the change limit
set moved 0
if {$move_share > 0} {
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $replacement [$master getName]] && ![$master isBlock] && [llength [$inst getITerms]] > 2} {
      lappend candidates $inst
    }
  }
  set count [expr {int(ceil($move_share * [llength $candidates]))}]
  foreach inst [lrange $candidates 0 [expr {$count - 1}]] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    incr moved
  }
}
puts "case: moved $moved other instances by one site"
write_db $::env(CASE_OUTPUT)
puts "case: wrote $::env(CASE_OUTPUT)"
