# Placed timing by stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Hold scan_en at 0 as the functional mode does
# The flow leaves it free for repair, which changes no functional path.
set_case_analysis 0 [get_ports scan_en]

puts "Setup at the slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1

# Name an endpoint's group by its pipeline stage
# Registers carry their stage as a _sN suffix; others fall into their register bank.
proc stage_of {pin_name} {
  regsub {/[^/]+$} $pin_name {} register
  regsub {\$_.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {} bank
  set leaf [lindex [split $bank ./] end]
  if {[regexp {_s([0-9]+)$} $leaf -> stage]} {
    return [format "stage %02d" $stage]
  }
  return $bank
}

# Collect the worst path to every endpoint
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1e9]
set groups {}
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set group [stage_of $endpoint]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 1e9 "" ""]
  }
  lassign [dict get $groups $group] count failing worst worst_end worst_start
  incr count
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end $endpoint
    set worst_start $startpoint
  }
  dict set groups $group [list $count $failing $worst $worst_end $worst_start]
}

# Print the groups, stages first, then the worst other banks
set rows {}
dict for {group values} $groups {
  lappend rows [list $group {*}$values]
}
set stages [lsort -index 0 [lsearch -all -inline -regexp $rows {^\{?stage }]]
set banks [lsort -real -index 3 [lsearch -all -inline -not -regexp $rows {^\{?stage }]]
puts ""
puts [format "%-28s %9s %8s %10s  %s" Group Endpoints Failing "Slack ps" "Worst path (start -> end)"]
foreach row [concat $stages [lrange $banks 0 29]] {
  lassign $row group count failing worst worst_end worst_start
  puts [format "%-28s %9d %8d %10.1f  %s -> %s" [string range $group end-27 end] $count $failing $worst \
    $worst_start $worst_end]
}

# Write the worst full path of each stage
set report_file $::env(REPORTS_DIR)/3_place_stages.rpt
set channel [open $report_file w]
close $channel
foreach row $stages {
  lassign $row group count failing worst worst_end
  set pin [get_pins -quiet $worst_end]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $worst_end]
  }
  set channel [open $report_file a]
  puts $channel "Worst path of $group"
  close $channel
  report_checks -path_delay max -corner slow -to $pin -fields {fanout cap slew} -digits 1 >> $report_file
}
puts "Stage paths written to $report_file"

# Route globally for congestion
# The routes serve this report alone and are not saved.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
puts "Congestion written to $::env(REPORTS_DIR)/3_place_congestion.rpt"
