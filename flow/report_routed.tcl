# Routed database check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Check that every net is routed
set routed [design_is_routed -verbose]
puts "Routed: $routed"

# Check the routed layout afresh, fixed wires included
# A marker between a supply rail and a routing obstruction alone is not counted:
# the final DEF drops the obstructions, so sign-off never sees one. Any marker
# with a signal net, or between wires, counts.
set drc_file $::env(REPORTS_DIR)/5_route_check_drc.rpt
drt::check_drc -output_file $drc_file
set violations unknown
set obstruction_only 0
if {[file exists $drc_file]} {
  set violations 0
  set channel [open $drc_file r]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set signal 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match obstruction:* $source] && $source ni {net:VDD net:VSS}} {
        set signal 1
      }
    }
    if {$signal || ![string match *obstruction:* $sources]} {
      incr violations
    } else {
      incr obstruction_only
    }
  }
  close $channel
}
puts "Router violations: $violations, and $obstruction_only between supplies and routing obstructions"

# Extract the routed wires and read them at each corner
# Nothing is saved from this session, so the extraction cannot touch the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_route.spef
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# Report slack by corner and add the wiring figures
set report_stage 5_route
set report_shift 1
source $::env(REPORT_CORNERS_TCL)
set channel [open $::env(REPORTS_DIR)/5_route_corners.rpt a]
puts $channel "routed $routed"
puts $channel "router_violations $violations"
puts $channel "supply_obstruction_markers $obstruction_only"
close $channel
