# Slack by corner

# Write setup and hold at each corner, the skew and the cell count
# The caller names the stage in report_stage. Make reads the file to stop on a
# negative slack, so every line holds one figure.
set report_file $::env(REPORTS_DIR)/${report_stage}_corners.rpt
set channel [open $report_file w]
foreach corner $::env(CORNERS) {
  foreach {check side} {setup -max hold -min} {
    set worst [worst_slack $side -corner $corner]
    set total [total_negative_slack $side -corner $corner]
    puts $channel [format "%s %s worst_slack %.1f" $corner $check $worst]
    puts $channel [format "%s %s total_negative_slack %.1f" $corner $check $total]
  }
}

# Count the logic cells apart from the spare cells and decaps
set cells 0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set decap_cells 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match DECAP* [$master getName]]} {
    incr decap_cells
  } elseif {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel "spare_cells $spare_cells"
puts $channel [format "spare_area_um2 %.1f" $spare_area]
puts $channel "decap_cells $decap_cells"
close $channel

# Print the same with the skew and the worst paths
puts "Slack by corner for $report_stage"
puts [exec cat $report_file]
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 1 -fields {fanout cap slew}
puts "Slack by corner written to $report_file"

# Add hold and setup in scan shift where the caller asks for them
# The shift constraints replace the functional ones in this session, so only a
# session that times nothing afterwards asks.
if {[info exists report_shift] && $report_shift} {
  set ::clock_tree_built 1
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set channel [open $report_file a]
  foreach corner $::env(CORNERS) {
    foreach {check side} {shift_setup -max shift_hold -min} {
      puts $channel [format "%s %s worst_slack %.1f" $corner $check [worst_slack $side -corner $corner]]
    }
  }
  close $channel
  puts [exec cat $report_file]
  report_checks -path_delay min -corner slow -digits 1
}
