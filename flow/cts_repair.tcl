# Timing repair on the built tree

# Time the ports from the tree's mean arrival
# The flow has unset SDC_FILE by this step, so the constraints come under a name of
# the project's own. With the tree built, each port delay takes a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# Free scan_en again, as after the floorplan, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# Keep the cells at the data ports from here on
# Sign-off wants a buffer or inverter between each port and the logic, and the
# repairs after the tree may fold a port's inverter into the gate behind it.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Timing repair: $kept port buffers and inverters kept"

# Report the repaired tree and slack
set report_stage 4_cts
source $::env(REPORT_CORNERS_TCL)
