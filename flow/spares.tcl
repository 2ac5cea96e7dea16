# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Group mix
# Logic is LVT, as most of the design, with one SLVT inverter and NAND2 for a fix on
# a critical path, since a metal-only ECO cannot change a cell's Vt. Drive strengths
# are at or near the smallest that the flow's dont-use list allows. The kit has no
# 2-input mux, so an ECO builds one from the AO22 and an inverter. Each gate's inputs
# are tied to the level that turns off its series stack (NOR and OAI high, the rest
# low), which keeps its leakage lowest.
set group_mix {
  inv    INVx2_ASAP7_75t_L    2 low
  invs   INVx2_ASAP7_75t_SL   1 low
  buf    BUFx2_ASAP7_75t_L    1 low
  bufx4  BUFx4f_ASAP7_75t_L   1 low
  nand2  NAND2x1_ASAP7_75t_L  2 low
  nand2s NAND2x1_ASAP7_75t_SL 1 low
  nor2   NOR2x1_ASAP7_75t_L   2 high
  aoi21  AOI21x1_ASAP7_75t_L  1 low
  oai21  OAI21x1_ASAP7_75t_L  1 high
  aoi22  AOI22x1_ASAP7_75t_L  1 low
  oai22  OAI22x1_ASAP7_75t_L  1 high
  ao22   AO22x1_ASAP7_75t_L   1 low
  oa22   OA22x2_ASAP7_75t_L   1 high
  dff    DFFHQNx1_ASAP7_75t_L 2 low
}
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Spare flops
# The flops are the plain DFFHQN that synthesis maps to, so the stitcher, which takes
# only scan masters, leaves them out of the chains and the 16 chains keep their
# lengths. Their clock pins hang on the core clock, so that the tree builder gives
# them a balanced leaf and an ECO reconnects only D and QN. A flop whose clock pin
# is left open or tied fails sign-off as a register without a clock. The flops take
# no dont_touch, which would stop the tree builder.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 971 "Port clk has no net for the spare flops"
}

# Lay out one group in two rows
# Cells go widest first into the shorter row, so both rows end near half the width.
set cells {}
foreach {kind master_name count tie} $group_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 972 "No master $master_name for the spare cells"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cells [list ${kind}_$n $master $tie [$master getWidth]]
  }
}
lappend cells [list tie_high $tie_high_master none [$tie_high_master getWidth]]
lappend cells [list tie_low $tie_low_master none [$tie_low_master getWidth]]
set widths {0 0}
set layout {}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lappend layout [list {*}$cell $row [lindex $widths $row]]
  lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
}
set group_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

# Collect the free spans of each row
# Rows are already cut at the memories' halos, the hard blockages and the keep-out.
# Taps and end caps are taken out, and the soft blockages (the channel mouths) too.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract_spans {spans cuts} {
  foreach cut $cuts {
    lassign $cut cut_lo cut_hi
    set kept {}
    foreach span $spans {
      lassign $span lo hi
      if {$cut_hi <= $lo || $cut_lo >= $hi} {
        lappend kept $span
        continue
      }
      if {$cut_lo > $lo} {
        lappend kept [list $lo $cut_lo]
      }
      if {$cut_hi < $hi} {
        lappend kept [list $cut_hi $hi]
      }
    }
    set spans $kept
  }
  return $spans
}

proc free_spans {y row_height} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  set cuts {}
  if {[dict exists $::spare_taken $y]} {
    set cuts [dict get $::spare_taken $y]
  }
  foreach box $::spare_blockages {
    lassign $box lx ly ux uy
    if {$ly < $y + $row_height && $uy > $y} {
      lappend cuts [list $lx $ux]
    }
  }
  set spans [lmap row [dict get $::spare_rows $y] {lrange $row 0 1}]
  return [subtract_spans $spans $cuts]
}

proc common_spans {first second} {
  set spans {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend spans [list $lo $hi]
      }
    }
  }
  return $spans
}

# Find the free two-row spot nearest a target, by Manhattan distance of the centres
# Sites count from the core's west edge, where every row starts on the site grid.
proc nearest_spot {target_x target_y width origin site_width row_height} {
  set best {}
  set best_cost -1
  set ordered [lsort -integer -index 1 [lmap y [dict keys $::spare_rows] \
    {list $y [expr {abs($y + $row_height - $target_y)}]}]]
  foreach entry $ordered {
    lassign $entry y dy
    if {$best_cost >= 0 && $dy >= $best_cost} {
      break
    }
    set upper [free_spans [expr {$y + $row_height}] $row_height]
    foreach span [common_spans [free_spans $y $row_height] $upper] {
      lassign $span lo hi
      set first [expr {$origin + int(ceil(double($lo - $origin) / $site_width)) * $site_width}]
      set last [expr {$origin + int(floor(double($hi - $width - $origin) / $site_width)) * $site_width}]
      if {$last < $first} {
        continue
      }
      set x [expr {$origin + int(round(double($target_x - $width / 2 - $origin) / $site_width)) * $site_width}]
      set x [expr {max($first, min($x, $last))}]
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc row_orient {y x} {
  foreach row [dict get $::spare_rows $y] {
    lassign $row lo hi orient
    if {$x >= $lo && $x < $hi} {
      return $orient
    }
  }
  return R0
}

# Spread the groups on a grid of 21.6 um (80 rows) over the core
# Each group is aimed at the middle of its grid square, 12 columns by 8 rows. A
# target over a memory, its halo, a blockage or the keep-out goes to the nearest
# free spot, which over a slice or accumulator memory is its pin channel.
set pitch [expr {80 * $row_height}]
set columns [expr {[$core dx] / $pitch}]
set grid_rows [expr {[$core dy] / $pitch}]
set groups {}
set counts {}
set spare_total 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set target_x [expr {[$core xMin] + $i * $pitch + $pitch / 2}]
    set target_y [expr {[$core yMin] + $j * $pitch + $pitch / 2}]
    set spot [nearest_spot $target_x $target_y $group_width [$core xMin] $site_width $row_height]
    if {$spot eq ""} {
      utl::error FLW 973 "No free spot for spare group $i $j"
    }
    lassign $spot group_x group_y
    set prefix [format "spare_g%02d_%02d" $i $j]

    # Create the group's tie nets
    set tie_nets [dict create \
      high [odb::dbNet_create $block ${prefix}_high] \
      low [odb::dbNet_create $block ${prefix}_low]]

    # Place the cells fixed, each in its row's orientation
    foreach cell $layout {
      lassign $cell name master tie width row offset
      set y [expr {$group_y + $row * $row_height}]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [row_orient $y $group_x]
      $inst setLocation [expr {$group_x + $offset}] $y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $y [list [expr {$group_x + $offset}] [expr {$group_x + $offset + $width}]]
      dict incr counts [$master getName]
      incr spare_total

      # Tie the inputs, and hang the flop clocks on the core clock
      if {$name eq "tie_high" || $name eq "tie_low"} {
        if {$name eq "tie_high"} {
          [$inst findITerm H] connect [dict get $tie_nets high]
        } else {
          [$inst findITerm L] connect [dict get $tie_nets low]
        }
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $tie_nets $tie]
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    lappend groups [list $group_x $group_y [expr {$group_x + $group_width}] [expr {$group_y + 2 * $row_height}]]
  }
}

# Check that no spare input is left open
set open_inputs 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getNet] eq "NULL"} {
        incr open_inputs
      }
    }
  }
}
if {$open_inputs > 0} {
  utl::error FLW 975 "$open_inputs spare cell inputs are left open"
}

# Count the spare cells apart from the logic
set by_master [lmap {master count} [lsort -stride 2 -index 0 $counts] {format "%s %d" $master $count}]
puts "Spare cells: [llength $groups] groups of [llength $layout] cells, [format %.3f [expr {double($group_width) / $dbu}]] x [format %.3f [expr {2.0 * $row_height / $dbu}]] um each"
puts "Spare cells: [join $by_master {, }]; $spare_total in all"

# Check how far the core lies from the nearest group
# Distances are Manhattan, to the group's outline, sampled every 1.08 um over the
# core less the keep-out, whose square holds no cell.
# The bound is a third more than the grid pitch: a group aimed over a slice memory
# stands in the memory's pin channel, up to 18 um from the memory's outer corner.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin]]
  }
}
set step [expr {round(1.08 * $dbu)}]
set worst 0
set worst_point {}
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    if {$keepout ne "" && $x >= [lindex $keepout 0] && $y >= [lindex $keepout 1]} {
      continue
    }
    set nearest -1
    foreach group $groups {
      lassign $group lx ly ux uy
      set distance [expr {max(0, $lx - $x, $x - $ux) + max(0, $ly - $y, $y - $uy)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
set bound [expr {$pitch * 4 / 3}]
puts [format "Spare cells: every point of the core outside the keep-out lies within %.2f um (Manhattan) of a group (worst at %.2f %.2f, bound %.2f um)" \
  [expr {double($worst) / $dbu}] [expr {double([lindex $worst_point 0]) / $dbu}] \
  [expr {double([lindex $worst_point 1]) / $dbu}] [expr {double($bound) / $dbu}]]
if {$worst > $bound} {
  utl::error FLW 974 "Spare groups leave a point [format %.2f [expr {double($worst) / $dbu}]] um from the nearest"
}
