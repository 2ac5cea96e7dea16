# Layout stage check

# Read the stage's figures
# Each line of the report is a name, or a corner, check and name, then a value.
if {[llength $argv] != 1} {
  puts "usage: tclsh check_layout.tcl REPORT"
  exit 2
}
set report_file [lindex $argv 0]
puts "Check: reading $report_file"
if {![file readable $report_file]} {
  puts "FAIL: no report at $report_file"
  exit 1
}
set channel [open $report_file r]
set lines [split [string trim [read $channel]] \n]
close $channel

# Judge every figure that can fail
set failures 0
set slacks 0
set wiring 0
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 4 && [lindex $fields 2] eq "worst_slack"} {
    lassign $fields corner check name value
    incr slacks
    if {![string is double -strict $value] || $value < 0} {
      puts "FAIL: $check slack at the $corner corner is $value ps"
      incr failures
    } else {
      puts "ok: $check slack at the $corner corner is $value ps"
    }
  } elseif {[llength $fields] == 2 && [lindex $fields 0] eq "routed"} {
    incr wiring
    if {[lindex $fields 1] ne "1"} {
      puts "FAIL: some nets are not routed"
      incr failures
    } else {
      puts "ok: every net is routed"
    }
  } elseif {[llength $fields] == 2 && [lindex $fields 0] eq "router_violations"} {
    if {[lindex $fields 1] ne "0"} {
      puts "FAIL: [lindex $fields 1] router violations"
      incr failures
    } else {
      puts "ok: no router violations"
    }
  }
}

# Fail a report that lacks the figures
if {$slacks < 4} {
  puts "FAIL: $slacks slack figures, expected setup and hold at two corners"
  incr failures
}
if {$wiring == 0} {
  puts "FAIL: no routing status in the report"
  incr failures
}
if {$failures > 0} {
  puts "Check: FAIL ($failures)"
  exit 1
}
puts "Check: PASS"
