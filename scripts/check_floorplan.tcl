# Floorplan and scan check

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}
proc microns {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

# Read the placed design
set platform $::env(FLOW_HOME)/platforms/asap7
set inputs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]
if {[catch {
  foreach lef $inputs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set config_file [open $::env(CHECK_CONFIG)]
  set config [read $config_file]
  close $config_file
} message]} {
  puts "Check: cannot read the inputs: $message"
  puts "FAIL"
  exit 1
}
puts "Check: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take the core as the rows and the memories together
# A DEF keeps no core box, and the memories stand flush with its edges.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set core_lx [expr {min($core_lx, [$box xMin])}]
    set core_ly [expr {min($core_ly, [$box yMin])}]
    set core_ux [expr {max($core_ux, [$box xMax])}]
    set core_uy [expr {max($core_uy, [$box yMax])}]
  }
}
set core [odb::Rect]
$core init $core_lx $core_ly $core_ux $core_uy
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Check the outline
puts "Outline"
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
puts "  die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"
check {abs($die_ratio - 1.5) < 0.015} [format "die aspect %.3f is 1.5:1" $die_ratio]
check {abs($core_ratio - 1.5) < 0.015} [format "core aspect %.3f is 1.5:1" $core_ratio]

# Check the keep-out at the die's north-east corner
# The square is a fifth of the die height on a side. The final DEF keeps the
# placement blockage but not the routing blockages, so there only its shapes count.
puts "Keep-out"
set final_design [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]
set side [expr {int(ceil([$die dy] / 5.0))}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
lassign $keepout keepout_lx keepout_ly keepout_ux keepout_uy
puts "  side [microns $side] um, from ([microns $keepout_lx] [microns $keepout_ly]) to the die corner"
proc covers {box area} {
  lassign $area lx ly ux uy
  return [expr {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy}]
}
proc overlaps {lx ly ux uy area} {
  lassign $area area_lx area_ly area_ux area_uy
  return [expr {$lx < $area_ux && $ux > $area_lx && $ly < $area_uy && $uy > $area_ly}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set placement_blocked 1
  }
}
check $placement_blocked "a placement blockage covers the keep-out"
if {$final_design && [llength [$block getObstructions]] == 0} {
  puts "  note  the final DEF holds no routing blockages, so only its shapes are judged"
} else {
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set routing_blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [covers $box $keepout]} {
        set routing_blocked 1
      }
    }
    check $routing_blocked "a routing blockage on $layer_name covers the keep-out"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
    lappend intruders [$inst getName]
  }
}
check {[llength $intruders] == 0} "no cell in the keep-out ([llength $intruders] found [lrange $intruders 0 2])"
set low_metal {M1 M2 M3 M4 M5 M6 M7}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[lsearch -exact $low_metal $layer] >= 0 && \
          [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
          incr shapes
        }
      }
    }
  }
}
check {$shapes == 0} "no M1 to M7 shape in the keep-out ($shapes found)"
set pins_inside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set supply_strap [expr {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] in {M8 M9}}]
      if {!$supply_strap && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
        lappend pins_inside [$bterm getName]
      }
    }
  }
}
check {[llength $pins_inside] == 0} "no pin in the keep-out ([llength $pins_inside] found [lrange $pins_inside 0 2])"

# Check the utilization over the core less the keep-out
puts "Utilization"
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_in_core [expr {double(max(0, $core_ux - $keepout_lx)) * max(0, $core_uy - $keepout_ly)}]
set free_core [expr {double([$core dx]) * [$core dy] - $keepout_in_core}]
set utilization [expr {($cell_area + $memory_area) / $free_core}]
puts [format "  cells %.1f um2, memories %.1f um2, core less keep-out %.1f um2" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$memory_area / $dbu / $dbu}] [expr {$free_core / $dbu / $dbu}]]
check {$utilization >= 0.60 && $utilization <= 0.80} [format "utilization %.1f%% lies within 60%% to 80%%" [expr {100 * $utilization}]]

# Check pin sides and layers
puts "Pins"
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend pin_faults "$name has no pin"
    continue
  }
  if {$supply} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend pin_faults "$name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  incr pin_count
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side_name west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side_name east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side_name south
  } else {
    set side_name north
  }
  if {[regexp {^(clk|rst_n|vox_.*)$} $name]} {
    set wanted {west M6}
  } elseif {[regexp {^pix_} $name]} {
    set wanted {east M4 M6}
    if {[$box yMax] > $keepout_ly} {
      lappend pin_faults "$name stands beside the keep-out"
    }
  } elseif {[regexp {^(hclk|hresetn|ahb_.*|test_mode|scan_.*)$} $name]} {
    set wanted {south M5 M7}
  } else {
    lappend pin_faults "$name belongs to no group"
    continue
  }
  if {$side_name ne [lindex $wanted 0] || [lsearch -exact [lrange $wanted 1 end] $layer] < 0} {
    lappend pin_faults "$name on the $side_name edge on $layer"
  }
}
check {[llength $pin_faults] == 0} "$pin_count signal pins on their edges and layers, supplies on M9 ([llength $pin_faults] faults [lrange $pin_faults 0 3])"

# Check the routing layers of the flow
puts "Routing layers"
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value ""
  regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $config -> value
  check {$value eq $wanted} "$variable is $wanted (found '$value')"
}

# Check the memories
puts "Memories"
set slice {}
set accum {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {[string match -nocase *slice* [$inst getName]]} {
    lappend slice $inst
  } elseif {[string match -nocase *accum* [$inst getName]]} {
    lappend accum $inst
  }
}
check {[llength $slice] == 8 && [llength $accum] == 4} "8 slice and 4 accumulator memories ([llength $slice] and [llength $accum])"
set memory_master [[ord::get_db] findMaster fakeram_256x128]
set memory_width [$memory_master getWidth]
set memory_height [$memory_master getHeight]

# Check one tier of facing pairs
# West to east the orientations run MY, R0, MY, R0, each pair faces its channel,
# and the pairs stand back to back.
proc check_tier {label members} {
  global memory_width memory_height
  set placed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y [$inst getOrient] [$inst getPlacementStatus] [$inst getName]]
  }
  set placed [lsort -integer -index 0 $placed]
  set ys [lsort -unique [lmap entry $placed {lindex $entry 1}]]
  set orients [lmap entry $placed {lindex $entry 2}]
  check {[llength $ys] == 1} "$label memories share one row ([llength $ys] rows)"
  check {$orients eq {MY R0 MY R0}} "$label orientations run MY R0 MY R0 ($orients)"
  set fixed 1
  foreach entry $placed {
    if {[lsearch -exact {FIRM LOCKED COVER} [lindex $entry 3]] < 0} {
      set fixed 0
    }
  }
  check $fixed "$label memories are fixed"
  set xs [lmap entry $placed {lindex $entry 0}]
  set channel_a [expr {[lindex $xs 1] - [lindex $xs 0] - $memory_width}]
  set channel_b [expr {[lindex $xs 3] - [lindex $xs 2] - $memory_width}]
  set back [expr {[lindex $xs 2] - [lindex $xs 1] - $memory_width}]
  check {$channel_a > 0 && $channel_a == $channel_b} "$label pin channels [microns $channel_a] and [microns $channel_b] um"
  check {$back == 0} "$label pairs stand back to back (gap [microns $back] um)"
  check {[lindex $ys 0] % 48 == 0} "$label memory pins lie on M4 tracks"
  return [list [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs 3] + $memory_width}] [expr {[lindex $ys 0] + $memory_height}]]
}
set south_tier {}
set north_tier {}
foreach inst $slice {
  if {[lindex [$inst getLocation] 1] == $core_ly} {
    lappend south_tier $inst
  } else {
    lappend north_tier $inst
  }
}
check {[llength $south_tier] == 4 && [llength $north_tier] == 4} "slice memories stand four on the south edge and four above ([llength $south_tier] and [llength $north_tier])"
set south [check_tier "South slice tier" $south_tier]
set north [check_tier "North slice tier" $north_tier]
# Stack the tiers in a core of 172 um or more, else stand the north tier east of the south one
set stackable [expr {[$core dy] >= 2 * $memory_height + 4 * $dbu}]
check {[lindex $south 0] == $core_lx} "south slice tier stands on the west edge"
if {$stackable} {
  check {[lindex $north 0] == $core_lx} "north slice tier stands on the west edge above the south tier"
} else {
  check {[lindex $north 0] == [lindex $south 2]} "north slice tier stands east of the south tier in a core below 172 um"
}
check {[lindex $north 3] == $core_uy} "north slice tier stands on the north edge"
set accum_tier [check_tier "Accumulator tier" $accum]
check {abs([lindex $accum_tier 2] - $core_ux) <= 54} "accumulator tier stands on the east edge"
check {[lindex $accum_tier 3] <= $keepout_ly && [lindex $accum_tier 3] >= $keepout_ly - 20 * $dbu} \
  "accumulator tier stands directly below the keep-out ([microns [expr {$keepout_ly - [lindex $accum_tier 3]}]] um)"
set overlapping 0
set memories [concat $slice $accum]
foreach first $memories {
  foreach second $memories {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[overlaps [$a xMin] [$a yMin] [$a xMax] [$a yMax] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
      incr overlapping
    }
  }
  set a [$first getBBox]
  if {[$a xMin] < $core_lx || [$a yMin] < $core_ly || [$a xMax] > $core_ux || [$a yMax] > $core_uy} {
    incr overlapping
  }
}
check {$overlapping == 0} "memories lie inside the core and overlap nothing"

# Follow a net through buffers and inverters to its sinks
proc sinks_of {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Trace the scan chains from scan_in to scan_out
puts "Scan chains"
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set chain_faults {}
for {set k 0} {$k < 16} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$k\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$input getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set next {}
    foreach sink [sinks_of $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[string match scan_out* [$sink getName]]} {
          lappend next $sink
        }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $k forks or stops after $length flops"
      break
    }
    set sink [lindex $next 0]
    if {[string match *dbBTerm* $sink]} {
      set end [$sink getName]
      break
    }
    set flop [$sink getInst]
    if {[dict get $scan_flops [$flop getName]] != 0} {
      lappend chain_faults "chain $k meets [$flop getName] twice"
      break
    }
    dict set scan_flops [$flop getName] [expr {$k + 1}]
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $k stops at [$flop getName]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$k\]"} {
    lappend chain_faults "chain $k ends at $end"
  }
  lappend lengths $length
}
set unchained 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr unchained
  }
}
set sorted [lsort -integer $lengths]
puts "  lengths $lengths"
check {[llength $chain_faults] == 0} "16 chains run from scan_in\[k\] to scan_out\[k\] ([llength $chain_faults] faults [lrange $chain_faults 0 2])"
check {[lindex $sorted end] - [lindex $sorted 0] <= 1} "chains balanced within one flop ([lindex $sorted 0] to [lindex $sorted end])"
check {$unchained == 0 && [dict size $scan_flops] > 0} "every one of [dict size $scan_flops] scan flops is in a chain ($unchained left out)"

# Check that every scan enable reaches the scan_en port
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach sink [sinks_of $scan_enable] {
  if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "SE" && [regexp {^SDF} [[[$sink getInst] getMaster] getName]]} {
    incr enabled
  }
}
check {$enabled == [dict size $scan_flops]} "scan_en reaches the SE pin of $enabled of [dict size $scan_flops] scan flops"

# Report the verdict
if {$failures > 0} {
  puts "FAIL: $failures checks failed"
  exit 1
}
puts "PASS"
exit 0
