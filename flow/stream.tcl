# Layout stream

# Stream a DEF with the cells' layouts into a GDS; the fakeram macros have no layout in the kit and stay empty cells
# The KLayout technology gets absolute LEF paths, since relative ones count from the DEF's folder
proc stream_gds {def gds work log} {
  global tech_lef lef_dir vts macro_masters klayout_tech gds_allow_empty gds_libraries top
  set lefs [list $tech_lef]
  foreach vt $vts {
    lappend lefs $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $lef_dir/$master.lef
  }
  set file [open $klayout_tech]
  set tech [read $file]
  close $file
  set lef_entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
  if {![regsub {<lef-files>.*</lef-files>} $tech $lef_entries tech]} {
    error "stream: $klayout_tech has no LEF list"
  }
  set run_tech $work/klayout.lyt
  set file [open $run_tech w]
  puts -nonewline $file $tech
  close $file

  set start [clock seconds]
  set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
  exec klayout -zz -rd design_name=$top -rd in_def=$def -rd in_files=[join $gds_libraries " "] \
    -rd seal_file= -rd out_file=$gds -rd tech_file=$run_tech -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $log
  puts "stream: $gds took [expr {[clock seconds] - $start}] s"
}
