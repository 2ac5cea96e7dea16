# Power split by component and threshold voltage

package require json

proc fail {message} {
  puts "power_split: $message"
  puts "POWER SPLIT FAIL"
  exit 1
}

if {[llength $argv] != 1} {
  fail "usage: power_split.tcl RUN_FOLDER"
}
set run [lindex $argv 0]

# Read the run's figures
if {[catch {
  set handle [open $run/report.json]
  set report [json::json2dict [read $handle]]
  close $handle
  set figures [dict get $report figures]
} error]} {
  fail "cannot read the run's figures: $error"
}
set json_number {^-?(0|[1-9][0-9]*)(\.[0-9]+)?([eE][-+]?[0-9]+)?$}
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw} {
  if {![dict exists $figures $name] || ![regexp $json_number [dict get $figures $name]]} {
    fail "report.json has no figure $name"
  }
}

# Sum the instances by group
# The check's total adds the configuration's static SRAM estimate to the
# instance sum, so that estimate is the difference left after the rows.
set header {instance cell internal_w switching_w leakage_w total_w}
set loose {^\s*[+-]?([0-9](_?[0-9])*\.?|([0-9](_?[0-9])*)?\.[0-9](_?[0-9])*)([eE][+-]?[0-9](_?[0-9])*)?\s*$}
set order {}
if {[catch {open $run/power/instances.tsv} handle]} {
  fail "cannot read the instance table: $handle"
}
gets $handle line
set fields [split $line \t]
if {$fields ne $header} {
  if {$line eq ""} {
    set fields [list ""]
  }
  set quoted [lmap field $fields {string cat ' [string map {\\ \\\\ ' \\'} $field] '}]
  fail "unexpected header \[[join $quoted {, }]\]"
}
set number 1
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "line $number has [expr {max(1, [llength $fields])}] fields"
  }
  lassign $fields instance cell internal switching leakage total
  if {[string match *_ASAP7_75t_L $cell]} {
    set group LVT
  } elseif {[string match *_ASAP7_75t_SL $cell]} {
    set group SLVT
  } elseif {[string match *_ASAP7_75t_R $cell]} {
    set group RVT
  } elseif {[string match fakeram_* $cell]} {
    set group SRAM
  } else {
    fail "line $number: cell $cell is neither a standard cell nor an SRAM"
  }

  # Read the values as decimal numbers
  # A plain scan would take a hexadecimal value's leading zero and stop there, so
  # the field must hold decimal characters only and scan must use all of it.
  if {[string trim $internal$switching$leakage$total 0123456789.eE+-] ne ""
      || [scan $internal %f%c internal extra] != 1 || [scan $switching %f%c switching extra] != 1
      || [scan $leakage %f%c leakage extra] != 1 || [scan $total %f%c total extra] != 1} {
    set values {}
    foreach field [lrange $fields 2 end] {
      if {![regexp $loose $field]} {
        if {[regexp -nocase {^\s*[+-]?(inf|infinity|nan)\s*$} $field]} {
          fail "line $number: a value is not finite"
        }
        fail "line $number: a value is not a number"
      }
      lappend values [scan [string map {_ {}} $field] %f]
    }
    lassign $values internal switching leakage total
  }
  if {abs($internal) == Inf || abs($switching) == Inf || abs($leakage) == Inf || abs($total) == Inf} {
    fail "line $number: a value is not finite"
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-9 + 1e-6 * abs($total)} {
    fail "line $number: the parts do not add up to the total"
  }
  if {![info exists count($group)]} {
    lappend order $group
    set count($group) 0
    set internal_sum($group) 0.0
    set switching_sum($group) 0.0
    set leakage_sum($group) 0.0
  }
  incr count($group)
  set internal_sum($group) [expr {$internal_sum($group) + $internal * 1e3}]
  set switching_sum($group) [expr {$switching_sum($group) + $switching * 1e3}]
  set leakage_sum($group) [expr {$leakage_sum($group) + $leakage * 1e3}]
}
close $handle

# Compare the sums with the run's own figures
set parts {0.0 0.0 0.0}
set instances 0
foreach group $order {
  incr instances $count($group)
  lset parts 0 [expr {[lindex $parts 0] + $internal_sum($group)}]
  lset parts 1 [expr {[lindex $parts 1] + $switching_sum($group)}]
  lset parts 2 [expr {[lindex $parts 2] + $leakage_sum($group)}]
}
foreach name {internal_power_mw switching_power_mw leakage_power_mw} value $parts {
  set figure [dict get $figures $name]
  if {abs($value - $figure) > 1e-3 * max(1.0, abs($figure))} {
    fail [format "the instances give %.3f mW of %s, the run %.3f" $value $name $figure]
  }
}
lassign $parts internal switching leakage
set estimate [expr {[dict get $figures power_mw] - ($internal + $switching + $leakage)}]
set macro [dict get $figures macro_power_mw]
set sram 0.0
if {[info exists count(SRAM)]} {
  set sram [expr {$internal_sum(SRAM) + $switching_sum(SRAM) + $leakage_sum(SRAM)}]
}
if {abs($sram + $estimate - $macro) > 1e-3 * max(1.0, $macro)} {
  fail "the SRAM rows and the static estimate do not give the run's macro power"
}

# Print the table
puts [format "%-26s%10s%13s%14s%12s%10s" Group Instances "Internal mW" "Switching mW" "Leakage mW" "Total mW"]
foreach name {SRAM LVT RVT SLVT} {
  if {![info exists count($name)]} {
    continue
  }
  set label [expr {$name eq "SRAM" ? "SRAM models" : "Standard cells, $name"}]
  set total [expr {$internal_sum($name) + $switching_sum($name) + $leakage_sum($name)}]
  puts [format "%-26s%10d%13.3f%14.3f%12.4f%10.3f" $label $count($name) $internal_sum($name) \
    $switching_sum($name) $leakage_sum($name) $total]
}
puts [format "%-26s%10s%13s%14s%12s%10.3f" "SRAM static estimate" "" "" "" "" $estimate]
puts [format "%-26s%10d%13.3f%14.3f%12.4f%10.3f" Total $instances {*}$parts [dict get $figures power_mw]]
puts "POWER SPLIT PASS"
