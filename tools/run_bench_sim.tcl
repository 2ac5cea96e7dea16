# Bench runs in poppy

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file join $root build bench-sim]
file mkdir $work

# Read the sources and runs from design.json
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
set bench [dict get $design bench]
set sources {}
foreach path [concat [dict get $design files] [dict get $bench files]] {
  lappend sources [file join $root $path]
}
foreach model {asap7_cells.v fakeram_256x128.v} {
  lappend sources [file join $root tests models $model]
}
set file_list [file join $work files.f]
set handle [open $file_list w]
puts $handle [join $sources \n]
close $handle

# Run each plusargs entry and read its verdict
# The simulator's own summary can follow the bench's last line.
set passed 0
set failed 0
foreach entry [dict get $bench plusargs] {
  set name [string map {+ "" " " _ = -} $entry]
  set log [file join $work $name.log]
  puts "running $entry"
  catch {exec poppy sim --timescale 1ns/1ps --top [dict get $bench top] -f $file_list \
    {*}$entry +period_ns=0.667 > $log 2>@1}
  set handle [open $log]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set verdicts [lsearch -all -inline -glob $lines "BENCH *"]
  set last [lindex $verdicts end]
  if {$last eq "BENCH PASS" && [lsearch -glob $lines "*BENCH FAIL*"] < 0} {
    incr passed
    puts "  pass"
  } else {
    incr failed
    puts "  FAIL: $last (log $log)"
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
