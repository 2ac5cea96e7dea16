# Decap cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Decap masters, widest first
# LVT, the design's main Vt. The kit's Liberty has no decap cell.
set decap_masters {}
foreach name {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "No decap master $name"
  }
  lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}]]
}

# Boxes of the three kinds of region
set regions {clock {} memory {} arithmetic {}}
proc grown_box {box dx dy} {
  return [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

# Take a window around each clock-tree root and clock gate
# The roots are the tree builder's level-0 buffers (clkbuf_0_*), one for each clock
# port and each gated net. The window reaches 2.16 um to either side and 8 rows up
# and down, where the first stage of each tree draws its current.
set clock_cells 0
set clock_dx [expr {round(2.16 * $dbu)}]
set clock_dy [expr {8 * $row_height}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match clkbuf_0_* $name] || [string match ICG* $master_name]} {
    dict lappend regions clock [grown_box [$inst getBBox] $clock_dx $clock_dy]
    incr clock_cells
  }
}

# Take a strip along each memory's pin edge
# The pins run the whole height of the edge that faces the channel, on M4. The strip
# starts at the halo and is 30 sites (1.62 um) wide.
set strip [expr {30 * $site_width}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set lx [expr {[$box xMin] - $halo - $strip}]
    set ux [expr {[$box xMin] - $halo}]
  } else {
    set lx [expr {[$box xMax] + $halo}]
    set ux [expr {[$box xMax] + $halo + $strip}]
  }
  dict lappend regions memory [list $lx [$box yMin] $ux [$box yMax]]
  incr memories
}

# Find the densest arithmetic
# Synthesis keeps the names of registers only (escaped in the database), so a bin
# of 10.8 um is taken as lane arithmetic when at least half of its registers belong
# to the convolver or compositor lanes (g_lane[*].u_lane_conv, g_lane[*].u_lane_comp).
# Of those bins, the eighth with the highest cell density are taken, the density
# being cell area over row area.
set bin [expr {round(10.8 * $dbu)}]
set core [$block getCoreArea]
proc bin_key {x y core bin} {
  return [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
}
set bin_rows {}
set bin_cells {}
set bin_registers {}
set bin_lane {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    set next [expr {min($x + $bin - ($x - [$core xMin]) % $bin, [$box xMax])}]
    dict incr bin_rows [bin_key $x [$box yMin] $core $bin] [expr {$next - $x}]
    set x $next
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || \
      [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [bin_key [$box xMin] [$box yMin] $core $bin]
  dict incr bin_cells $key [$master getWidth]
  if {[$master isSequential]} {
    dict incr bin_registers $key
    if {[regexp {^g_lane\\?\[[0-9]+\\?\]\.u_lane_(conv|comp)\.} [$inst getName]]} {
      dict incr bin_lane $key
    }
  }
}
set lane_bins {}
dict for {key lane} $bin_lane {
  if {[dict exists $bin_rows $key] && 2 * $lane >= [dict get $bin_registers $key]} {
    lappend lane_bins [list $key [expr {double([dict get $bin_cells $key]) / [dict get $bin_rows $key]}]]
  }
}
set lane_bins [lsort -real -decreasing -index 1 $lane_bins]
set taken_bins [lrange $lane_bins 0 [expr {([llength $lane_bins] + 7) / 8 - 1}]]
foreach entry $taken_bins {
  lassign [lindex $entry 0] i j
  set lx [expr {[$core xMin] + $i * $bin}]
  set ly [expr {[$core yMin] + $j * $bin}]
  dict lappend regions arithmetic [list $lx $ly [expr {$lx + $bin}] [expr {$ly + $bin}]]
}
puts [format "Decaps: %d lane bins, %d taken, density %.2f to %.2f" [llength $lane_bins] [llength $taken_bins] \
  [lindex $taken_bins end 1] [lindex $taken_bins 0 1]]

# Collect the cells of each row
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fill two thirds of the free sites in every region
# Each free run of sites inside a region takes decaps over at most two thirds of
# its length, centered, so that both neighbors keep room for the post-route
# repair's resized cells and hold buffers.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span lo hi
    if {[llength $merged] > 0 && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $hi)}]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  return $merged
}
set counts {}
set region_sites {}
set free_sites {}
set filled_sites {}
set decap_index 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set origin [lindex [$row getOrigin] 0]
  set cells {}
  if {[dict exists $occupied $y]} {
    set cells [merge_spans [dict get $occupied $y]]
  }
  dict for {kind boxes} $regions {
    set spans {}
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$ly < [$row_box yMax] && $uy > $y && $lx < [$row_box xMax] && $ux > [$row_box xMin]} {
        set lo [expr {$origin + int(ceil(double(max($lx, [$row_box xMin]) - $origin) / $site_width)) * $site_width}]
        set hi [expr {$origin + int(floor(double(min($ux, [$row_box xMax]) - $origin) / $site_width)) * $site_width}]
        if {$hi > $lo} {
          lappend spans [list $lo $hi]
        }
      }
    }
    foreach span [merge_spans $spans] {
      lassign $span lo hi
      dict incr region_sites $kind [expr {($hi - $lo) / $site_width}]

      # Cut the region's span at the cells already placed
      set free [list [list $lo $hi]]
      foreach cell $cells {
        lassign $cell cell_lo cell_hi
        set kept {}
        foreach piece $free {
          lassign $piece piece_lo piece_hi
          if {$cell_hi <= $piece_lo || $cell_lo >= $piece_hi} {
            lappend kept $piece
            continue
          }
          if {$cell_lo > $piece_lo} {
            lappend kept [list $piece_lo $cell_lo]
          }
          if {$cell_hi < $piece_hi} {
            lappend kept [list $cell_hi $piece_hi]
          }
        }
        set free $kept
      }

      # Fill each free run, widest decap first
      foreach piece $free {
        lassign $piece piece_lo piece_hi
        set sites [expr {($piece_hi - $piece_lo) / $site_width}]
        dict incr free_sites $kind $sites
        set budget [expr {$sites * 2 / 3}]
        set chosen {}
        set used 0
        foreach entry $decap_masters {
          lassign $entry master width
          while {$used + $width <= $budget} {
            lappend chosen $master
            incr used $width
          }
        }
        if {$used == 0} {
          continue
        }
        set x [expr {$piece_lo + (($sites - $used) / 2) * $site_width}]
        foreach master $chosen {
          set inst [odb::dbInst_create $block $master [format "decap_%s_%d" $kind $decap_index]]
          incr decap_index
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          set x [expr {$x + [$master getWidth]}]
          dict incr counts [$master getName]
        }
        dict lappend occupied $y [list [expr {$piece_lo + (($sites - $used) / 2) * $site_width}] $x]
        set cells [merge_spans [concat $cells [list [list [expr {$x - $used * $site_width}] $x]]]]
        dict incr filled_sites $kind $used
      }
    }
  }
}
global_connect

# Report the decaps by region and master
puts "Decaps: $clock_cells clock roots and gates, $memories memory pin edges, [llength [dict get $regions arithmetic]] arithmetic bins"
foreach kind {clock memory arithmetic} {
  set free [expr {[dict exists $free_sites $kind] ? [dict get $free_sites $kind] : 0}]
  set filled [expr {[dict exists $filled_sites $kind] ? [dict get $filled_sites $kind] : 0}]
  puts [format "Decaps: %-10s %7d sites in the regions, %7d free, %7d filled (%.0f%% of the free sites)" $kind \
    [dict get $region_sites $kind] $free $filled [expr {$free > 0 ? 100.0 * $filled / $free : 0}]]
}
set total 0
set by_master {}
foreach {name count} [lsort -stride 2 -index 0 $counts] {
  lappend by_master "$name $count"
  incr total $count
}
puts "Decaps: [join $by_master {, }]; $total in all"
