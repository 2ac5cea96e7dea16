# Post-route timing repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# Record each cell's master and place, and each net's pins
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before $net [net_pins $net]
  }
}

# Record the decaps' places
# The decaps went in fixed before detailed routing, and the wires run around them.
set decaps_before {}
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    dict set decaps_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts "Route repair: [dict size $decaps_before] decaps recorded"

# Find the corners where a check misses
proc misses {sides} {
  set missed 0
  foreach corner $::env(CORNERS) {
    foreach side $sides {
      set worst [worst_slack $side -corner $corner]
      puts [format "Route repair: %s %s worst slack %.1f ps" $corner $side $worst]
      if {$worst < 0} {
        incr missed
      }
    }
  }
  return $missed
}

# Repair hold, then setup, on the extracted wires
# The margins are small, since these are the wires that sign-off extracts too.
global_route -start_incremental
if {[misses {-max -min}] > 0} {
  repair_timing -hold -hold_margin 3 -verbose
  repair_timing -setup -setup_margin 0 -verbose
}

# Repair hold in scan shift
# Shift mode times scan_in and hresetn against the clock's mean arrival, and the
# fabric flops take clk through the clock mux, later than the mean. The functional
# constraints drop those holds, so the shift constraints replace them for this last
# repair; nothing after this step in the session times the design.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
if {[misses {-min}] > 0} {
  repair_timing -hold -hold_margin 3 -verbose
}
detailed_placement
check_placement
global_connect

# Stop if the repair moved or removed a decap
set decap_faults {}
dict for {name place} $decaps_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend decap_faults "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    lappend decap_faults "$name from [lrange $place 1 4] to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
if {[llength $decap_faults] > 0} {
  utl::error FLW 952 "The repair moved or removed [llength $decap_faults] decaps: [lrange $decap_faults 0 4]"
}
puts "Route repair: all [dict size $decaps_before] decaps in place"

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $inst] || [dict get $cells_before $inst] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins_before $net] || \
      [dict get $pins_before $net] ne [net_pins $net])} {
    dict set touched $net 1
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: [dict size $touched] nets to route again"
if {[dict size $touched] == 0} {
  global_route -end_incremental
  return
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 951 "Nets left unrouted after the timing repair"
}
