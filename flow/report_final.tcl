# Final timing report

# Read the extracted wires at each corner
# The stock report reads them once, which leaves the fast corner's hold off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack by corner and whether every net is routed
set report_stage 6_final
set report_shift 1
source $::env(REPORT_CORNERS_TCL)
set channel [open $::env(REPORTS_DIR)/6_final_corners.rpt a]
puts $channel "routed [design_is_routed]"
close $channel
