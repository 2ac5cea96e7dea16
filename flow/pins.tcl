# Pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Collect the ports of each group in bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one edge
# Layers alternate along the stretch, and each pin snaps to a free track on the die edge.
proc spread_pins {names layers edge low high} {
  set count [llength $names]
  set pitch [expr {($high - $low) / max($count, 1)}]
  set position [expr {$low + $pitch / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::pins_die_ux $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr index
  }
  puts [format "Pins: %3d on the %s edge, %s, from %.2f to %.2f um" $count $edge [join $layers /] $low $high]
}
set ::pins_die_ux $die_ux

# Find the longest stretch of the west edge that no memory covers
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
    lappend covered [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set free_low $core_ly
set free_high $core_ly
set low $core_ly
foreach span [concat [lsort -real -index 0 $covered] [list [list $core_uy $core_uy]]] {
  lassign $span span_low span_high
  if {$span_low - $low > $free_high - $free_low} {
    set free_low $low
    set free_high $span_low
  }
  set low [expr {max($low, $span_high)}]
}

# Put the voxel stream and the core clock on the west edge on M6
# The ingress stands next to the free stretch of the west edge. Where stacked slice
# tiers leave none, the pins sit at mid-height and their wires cross the memories on M6.
set west [ports_matching {clk rst_n vox_*}]
set free [expr {$free_high - $free_low}]
if {$free > 30.0} {
  set west_span [expr {min(0.9 * $free, 1.28 * [llength $west])}]
  set west_middle [expr {($free_low + $free_high) / 2}]
} else {
  set west_span [expr {min(0.6 * $core_height, 1.28 * [llength $west])}]
  set west_middle [expr {$core_ly + $core_height / 2}]
}
spread_pins $west M6 west [expr {$west_middle - $west_span / 2}] [expr {$west_middle + $west_span / 2}]

# Put the pixel stream on the east edge below the accumulator tier
set accum_bottom $core_uy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase *accum* [$inst getName]]} {
    set accum_bottom [expr {min($accum_bottom, double([lindex [$inst getLocation] 1]) / $dbu)}]
  }
}
spread_pins [ports_matching {pix_*}] {M4 M6} east [expr {$core_ly + 1.0}] [expr {$accum_bottom - 2.0}]

# Put the bus on the south edge under the register file in the south-east
set bus [ports_matching {hclk hresetn ahb_*}]
spread_pins $bus M5 south [expr {$core_lx + 0.5 * $core_width}] [expr {$core_ux - 2.0}]

# Put each scan chain's ports at its sixteenth of the south edge
# Chains are cut into sixteen columns of equal flop count from west to east, and
# each one starts and ends at the foot of its column.
set scan_ports {}
for {set k 0} {$k < 16} {incr k} {
  lappend scan_ports "scan_in\[$k\]" "scan_out\[$k\]"
}
spread_pins $scan_ports M7 south $core_lx $core_ux

# Put the test controls at the middle of the south edge
spread_pins {test_mode scan_en} M7 south [expr {$core_lx + 0.5 * $core_width - 2.0}] \
  [expr {$core_lx + 0.5 * $core_width + 2.0}]

# Check that no port is left over
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 921 "Ports without a place: [lrange $unplaced 0 9]"
}
