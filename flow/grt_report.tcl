# Global route report

# Report slack by corner on the global routes
set report_stage 5_1_grt
source $::env(REPORT_CORNERS_TCL)
