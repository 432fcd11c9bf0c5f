# Truncated hand-off view

# Keep the first half of the view's lines
set input $::env(CASE_INPUT)
set output $::env(CASE_OUTPUT)
set file [open $input]
set lines [split [read $file] \n]
close $file
set kept [lrange $lines 0 [expr {[llength $lines] / 2 - 1}]]

# Write the truncated copy
set file [open $output w]
puts -nonewline $file [join $kept \n]
close $file
puts "case: $output keeps [llength $kept] of [llength $lines] lines of $input"
