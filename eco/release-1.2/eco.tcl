# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc eco_inst {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name in the start database"
  }
  if {![string match $master [[$inst getMaster] getName]]} {
    utl::error FLW 961 "ECO: $name is a [[$inst getMaster] getName], not $master"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 963 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
  }
  return $net
}

# Record each cell's master and place, and each signal net's pins
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Find the cells of the change
# PENDING's next state is (commit | pending) & (commit | !first | !valid) & reset,
# from one OA331 whose B2 and B3 carry the stage-0 first-beat and valid flags.
set pending [eco_inst {u_ahb_regs.u_core.pending_valid$_SDFFE_PP0P_} SDFH*]
set first [eco_inst {u_vox_ingress.first_s0$_DFF_P_} SDFH*]
set next_state [eco_pin $pending D]
set gate [[$next_state getNet] getFirstOutput]
if {$gate eq "NULL"} {
  utl::error FLW 964 "ECO: PENDING's next state has no driver"
}
set gate [$gate getInst]
if {![string match OA331* [[$gate getMaster] getName]]} {
  utl::error FLW 965 "ECO: PENDING's next state comes from a [[$gate getMaster] getName]"
}
set first_term [eco_pin $gate B2]
set valid_term [eco_pin $gate B3]
if {[eco_net $first_term] ne [eco_net [eco_pin $first QN]]} {
  utl::error FLW 966 "ECO: [$gate getName]/B2 is not on the first-beat flag"
}

# Find the enable of the active-set copy
# Its gate gives (running | !take) & reset, which is low exactly in the cycle that
# ends with a section's first beat.
set copy_gate [eco_inst _105169_ OA21*]
set copy_enable [eco_net [eco_pin $copy_gate Y]]
set active_depth [eco_inst {u_vox_ingress.active_depth[0]$_SDFFE_PP0P_} SDFH*]
set active_gate [[eco_net [eco_pin $active_depth D]] getFirstOutput]
set uses_enable 0
foreach iterm [[$active_gate getInst] getITerms] {
  if {[$iterm getNet] eq $copy_enable} {
    set uses_enable 1
  }
}
if {!$uses_enable} {
  utl::error FLW 967 "ECO: [$copy_enable getName] does not feed the active-set copy"
}

# Clear PENDING at the edge of the first beat
foreach iterm [list $first_term $valid_term] {
  $iterm disconnect
  $iterm connect $copy_enable
}
puts "ECO: [$gate getName]/B2 and B3 moved to [$copy_enable getName]"

# Take the first-beat flag out of its scan chain and remove it
set first_in [eco_net [eco_pin $first SI]]
set first_out [eco_net [eco_pin $first QN]]
foreach iterm [$first_out getITerms] {
  if {[$iterm getInst] ne $first} {
    $iterm disconnect
    $iterm connect $first_in
    puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$first_in getName]"
  }
}
set removed [$first getName]
odb::dbInst_destroy $first
odb::dbNet_destroy $first_out
puts "ECO: removed $removed"

# Rebalance the scan chains
# The flag's chain is now two flops shorter than the longest. Two crossings with
# a chain of the longest length, where the two pass close to each other, hand it
# three flops and take back two, so both end one flop short of the longest and
# on their own scan outputs. Each scan input has a net of its own, driven by a
# hold buffer, so no functional net gets a load.
proc exchange_scan_inputs {name_a name_b} {
  set pin_a [eco_pin [eco_inst $name_a SDFH*] SI]
  set pin_b [eco_pin [eco_inst $name_b SDFH*] SI]
  set net_a [eco_net $pin_a]
  set net_b [eco_net $pin_b]
  foreach net [list $net_a $net_b] {
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 970 "ECO: scan net [$net getName] has other loads"
    }
  }
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  puts "ECO: scan inputs of $name_a and $name_b exchanged"
  return [list $pin_a $pin_b]
}
set scan_pins [concat \
  [exchange_scan_inputs {u_vox_ingress.q_line[1]$_SDFFE_PP0P_} {u_pos_weight_gen.x_table[17][17]$_DFFE_PP_}] \
  [exchange_scan_inputs {u_vox_ingress.q_line[5]$_SDFFE_PP0P_} {u_pos_weight_gen.z_table[12][5]$_DFFE_PP_}]]

# Fill the removed cell's sites
filler_placement $::env(FILL_CELLS)
check_placement

# Find the nets whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pins_before $name] || \
      [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    puts "ECO: net $name removed"
  }
}

# Check that no cell of the start database moved
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $now} {
    incr moved
    puts "ECO: $name moved or changed"
  }
}
puts "ECO: $added cells added (fillers), $moved moved"
if {$moved > 0} {
  utl::error FLW 968 "ECO: $moved cells of the start database moved"
}

# Route the changed nets again
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO: routing [$net getName] again"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 969 "ECO: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the changed endpoints on the extracted wires
# The change needs a repair only where one of these misses, so the stage stops
# there rather than repairing the rest of the signed-off design.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
set endpoints [list [$pending getName]/D]
foreach iterm [concat [$first_in getITerms] $scan_pins] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend endpoints [[$iterm getInst] getName]/SI
  }
}
proc endpoint_misses {mode} {
  set missed 0
  foreach endpoint $::endpoints {
    foreach corner $::env(CORNERS) {
      foreach side {max min} {
        set paths [find_timing_paths -to [get_pins $endpoint] -path_delay $side -corner $corner \
          -group_path_count 10]
        if {[llength $paths] == 0} {
          continue
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        puts [format "ECO: %s %s %s %s slack %.1f ps" $mode $corner $side $endpoint $slack]
        if {$slack < 0} {
          incr missed
        }
      }
    }
  }
  return $missed
}
set missed [endpoint_misses func]
report_checks -path_delay min_max -to [get_pins [$pending getName]/D] -digits 1

# Time the scan inputs again in shift
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
incr missed [endpoint_misses shift]
if {$missed > 0} {
  utl::error FLW 971 "ECO: $missed checks miss at the changed endpoints"
}
puts "ECO: every changed endpoint meets setup and hold in both modes"
