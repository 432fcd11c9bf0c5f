# Banned cells swapped for allowed ones

# Read the inputs
foreach name {CASE_INPUT CASE_OUTPUT CASE_RANKING} {
  if {![info exists ::env($name)]} {
    puts "case: $name is not set"
    exit 2
  }
}
set move_share [expr {[info exists ::env(CASE_MOVE_SHARE)] ? $::env(CASE_MOVE_SHARE) : 0}]
set named_share [expr {[info exists ::env(CASE_NAMED_SHARE)] ? $::env(CASE_NAMED_SHARE) : 0}]
set move_macro [expr {[info exists ::env(CASE_MOVE_MACRO)] && $::env(CASE_MOVE_MACRO)}]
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
set swapped {}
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
  lappend swapped $inst
}
set swapped_count [llength $swapped]
puts "case: swapped $swapped_count banned instances, kept $kept"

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

# Move the first macro by one site
if {$move_macro} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
      $inst setPlacementStatus $status
      puts "case: moved macro [$inst getName] by one site"
      break
    }
  }
}

# Add buffers named after swapped banned instances, which stay, so that they count against the limit
set named 0
if {$named_share > 0} {
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set count [expr {int(ceil($named_share * ([llength [$block getInsts]] - $swapped_count)))}]
  while {$named < $count} {
    set inst [lindex $swapped [expr {$named % $swapped_count}]]
    set name kit_replace_[$inst getName]_[expr {$named / $swapped_count}]
    set new [odb::dbInst_create $block $buffer $name]
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus PLACED
    [$new findITerm A] connect [[$inst findITerm Y] getNet]
    [$new findITerm Y] connect [odb::dbNet_create $block ${name}_output]
    incr named
  }
}
puts "case: added $named buffers named after banned instances that stay"
write_db $::env(CASE_OUTPUT)
puts "case: wrote $::env(CASE_OUTPUT)"
