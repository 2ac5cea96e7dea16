# Clock tree setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform takes clock wires at 51 ohm/um, while the tree's trunks ride M5 at
# 19, so the stock value overstates insertion delay and buffers the tree too deeply.
set_wire_rc -clock -layer M5

# Release the channel fences
# The placer has put the channel registers in their channels. Legalization keeps
# every cell outside a group out of its region, so the fences would shut the tree's
# leaf buffers and the hold buffers of the memory pins out of the channels.
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "Clock tree setup: $released cells released from the channel fences"

# Find the memory tiers
# A tier is the row of memories that share a south edge, with the channels between them.
set tiers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set key [$box yMin]
    if {[dict exists $tiers $key]} {
      lassign [dict get $tiers $key] lx ly ux uy
      dict set tiers $key [list [expr {min($lx, [$box xMin])}] $ly [expr {max($ux, [$box xMax])}] $uy]
    } else {
      dict set tiers $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc tier_of {x y tiers} {
  dict for {key box} $tiers {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return $key
    }
  }
  return ""
}

# Collect each movable cell's signal nets
# Clock nets and nets of over 64 pins, such as scan_en, say nothing about where a cell belongs.
set cell_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 64} {
      lappend nets $net
    }
  }
  dict set cell_nets $inst [lsort -unique $nets]
}

# Say where a pin stands: in a tier, or outside all of them
proc pin_place {iterm tiers moved} {
  set inst [$iterm getInst]
  if {[dict exists $moved $inst]} {
    return [dict get $moved $inst]
  }
  lassign [$iterm getAvgXY] found x y
  return [tier_of $x $y $tiers]
}

# Bring back into the tiers the cells that cross them for nothing
# The fences kept every cell that synthesis or repair added outside the channels,
# such as the inverter behind a scan flop's QN and the hold mux of an enabled
# register. Such a mux at the tier's edge sends the register's word out and back
# over the memories on M6, the only horizontal layer there. A cell outside the tiers
# moves into one when that takes at least as many of its nets off the tier's edge as
# it puts on, and goes to the pin in the tier that is nearest all the others, so
# that gates fed from both channels spread along them. Moves that change
# nothing let the next round move the rest of a chain; rounds repeat until none moves.
set moved {}
for {set round 0} {$round < 10} {incr round} {
  set joined 0
  dict for {inst nets} $cell_nets {
    if {[dict exists $moved $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[tier_of $x $y $tiers] ne ""} {
      continue
    }
    set gains {}
    set losses 0
    set pins_in {}
    foreach net $nets {
      set inside {}
      set outside [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set place [pin_place $iterm $tiers $moved]
        if {$place eq ""} {
          incr outside
        } else {
          dict lappend inside $place $iterm
        }
      }
      if {[dict size $inside] == 0} {
        incr losses [expr {$outside > 0}]
        continue
      }
      if {$outside == 0 && [dict size $inside] == 1} {
        dict incr gains [lindex [dict keys $inside] 0]
      }
      dict for {tier iterms} $inside {
        dict lappend pins_in $tier {*}$iterms
      }
    }
    set best ""
    set best_gain -1
    dict for {tier gain} $gains {
      if {$gain - $losses > $best_gain} {
        set best $tier
        set best_gain [expr {$gain - $losses}]
      }
    }
    if {$best eq ""} {
      continue
    }
    set points {}
    foreach iterm [dict get $pins_in $best] {
      lassign [$iterm getAvgXY] found px py
      lappend points [list $px $py]
    }
    set best_point [lindex $points 0]
    set best_length -1
    foreach point $points {
      lassign $point px py
      set length 0
      foreach other $points {
        lassign $other ox oy
        incr length [expr {abs($ox - $px) + abs($oy - $py)}]
      }
      if {$best_length < 0 || $length < $best_length} {
        set best_point $point
        set best_length $length
      }
    }
    $inst setLocation {*}$best_point
    dict set moved $inst $best
    incr joined
  }
  puts "Clock tree setup: round $round brought $joined cells into the memory tiers"
  if {$joined == 0} {
    break
  }
}
detailed_placement
puts "Clock tree setup: [dict size $moved] cells brought back into the memory tiers"

# Stand each memory's clock gate at the memory's clock pin
# The pin is at the north end of the edge that faces the channel. A gate anywhere
# else in the channel drives up to 84 um of wire, which slows the memory clock's edge.
# The gate goes just outside the memory's halo, and legalization snaps it to a site.
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 941 "Memory [$inst getName] has no clock gate on its clock pin"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set memory_box [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  set halo [expr {round(1.5 * $dbu)}]
  if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
    set gate_x [expr {[$memory_box xMin] - $halo - $gate_width}]
  } else {
    set gate_x [expr {[$memory_box xMax] + $halo}]
  }
  set gate_y [expr {$pin_y - 2 * $gate_height}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr gates
}
detailed_placement
puts "Clock tree setup: $gates memory clock gates moved to their memory clock pins"
