# Keep-out, memories and channels

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_height [expr {$core_uy - $core_ly}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Size the keep-out at a fifth of the die height, from the die's north-east corner
# The side is rounded up to whole sites. Its south edge then falls inside a row,
# clear of both of that row's rails, so no follow-pin rail ends on the edge.
set die [$block getDieArea]
set die_ux [$die xMax]
set die_uy [$die yMax]
set keepout_side [expr {int(ceil([$die dy] / 5.0 / $site_width)) * $site_width}]
set keepout_lx [expr {$die_ux - $keepout_side}]
set keepout_ly [expr {$die_uy - $keepout_side}]
puts [format "Keep-out: %.3f um square at (%.3f %.3f)" [expr {double($keepout_side) / $dbu}] \
  [expr {double($keepout_lx) / $dbu}] [expr {double($keepout_ly) / $dbu}]]

# Block cells and M1 to M7 over the whole square, margins included
odb::dbBlockage_create $block $keepout_lx $keepout_ly $die_ux $die_uy
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_lx $keepout_ly $die_ux $die_uy
}

# Find the memories by master and name
set slice_memories {}
set accum_memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {[string match -nocase *slice* [$inst getName]]} {
    lappend slice_memories $inst
  } elseif {[string match -nocase *accum* [$inst getName]]} {
    lappend accum_memories $inst
  }
}
puts "Memories: [llength $slice_memories] slice, [llength $accum_memories] accumulator"
if {[llength $slice_memories] != 8 || [llength $accum_memories] != 4} {
  utl::error FLW 911 "Expected 8 slice and 4 accumulator memories"
}

# Pair the memories of one channel module
# A memory is CHANNEL.WRAPPER.u_ram, so the channel's path is the name less its last two levels.
proc channel_path {inst} {
  regsub {[./][^./]+[./][^./]+$} [$inst getName] {} path
  return $path
}
proc memory_pairs {memories} {
  set keyed {}
  foreach inst $memories {
    lappend keyed [list [channel_path $inst] [$inst getName] $inst]
  }
  set pairs {}
  set sorted [lsort -dictionary -index 0 [lsort -dictionary -index 1 $keyed]]
  foreach {first second} $sorted {
    lappend pairs [list [lindex $first 2] [lindex $second 2]]
  }
  return $pairs
}
set slice_pairs [memory_pairs $slice_memories]
set accum_pairs [memory_pairs $accum_memories]

# Size the tiers
# A tier is MY memory, channel, R0 memory, then the next pair back to back.
set memory_master [[lindex $slice_memories 0] getMaster]
set memory_width [$memory_master getWidth]
set memory_height [$memory_master getHeight]
set core_width [expr {$core_ux - $core_lx}]
set tier_gap [expr {$core_height - 2 * $memory_height}]
set stacked [expr {$tier_gap >= 4 * $dbu}]
set channel_width [expr {240 * $site_width}]

# Narrow the channels where the slice tiers cannot stack
# Below a core height of 172 um the north slice tier stands one tier width east of
# the south one, so three tiers share the core's width and the channels shrink to fit.
if {!$stacked} {
  set fitting [expr {($core_width - 12 * $memory_width) / 6 / $site_width * $site_width}]
  set channel_width [expr {min($channel_width, $fitting)}]
  if {$channel_width < 100 * $site_width} {
    utl::error FLW 912 "Core too small for three tiers side by side"
  }
}
set tier_width [expr {4 * $memory_width + 2 * $channel_width}]
puts [format "Tiers: %.3f um wide, channels %.3f um, slice tiers %s" [expr {double($tier_width) / $dbu}] \
  [expr {double($channel_width) / $dbu}] [expr {$stacked ? "stacked" : "side by side"}]]

proc place_tier {pairs tier_x tier_y memory_width memory_height channel_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channels {}
  set x $tier_x
  foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name [$west getName] -orientation MY \
      -location [list [expr {double($x) / $dbu}] [expr {double($tier_y) / $dbu}]]
    set channel_lx [expr {$x + $memory_width}]
    set channel_ux [expr {$channel_lx + $channel_width}]
    place_macro -macro_name [$east getName] -orientation R0 \
      -location [list [expr {double($channel_ux) / $dbu}] [expr {double($tier_y) / $dbu}]]
    lappend channels [list $pair $channel_lx $tier_y $channel_ux [expr {$tier_y + $memory_height}]]
    set x [expr {$channel_ux + $memory_width}]
  }
  return $channels
}

# Place the slice tiers at the west, one on the north and one on the south edge
# Stacked, the pin channels are closed at both ends, so the channel registers send
# only the samples, addresses and controls east over the memories.
set geometry [list $memory_width $memory_height $channel_width]
set north_x [expr {$stacked ? $core_lx : $core_lx + $tier_width}]
set channels [place_tier [lrange $slice_pairs 0 1] $north_x [expr {$core_uy - $memory_height}] {*}$geometry]
lappend channels {*}[place_tier [lrange $slice_pairs 2 3] $core_lx $core_ly {*}$geometry]

# Keep the strip between stacked tiers free of cells
if {$stacked} {
  odb::dbBlockage_create $block $core_lx [expr {$core_ly + $memory_height}] \
    [expr {$core_lx + $tier_width}] [expr {$core_uy - $memory_height}]
}

# Stand the accumulator tier against the east edge below the keep-out
# The gap to the keep-out leaves the channels' north mouths open.
set mouth_depth [expr {32 * $row_height}]
set accum_x [expr {$core_ux - $tier_width}]
set accum_top [expr {$keepout_ly - $mouth_depth}]
set accum_y [expr {$core_ly + ($accum_top - $memory_height - $core_ly) / (8 * $row_height) * (8 * $row_height)}]
puts [format "Accumulator tier: (%.3f %.3f) to (%.3f %.3f)" [expr {double($accum_x) / $dbu}] \
  [expr {double($accum_y) / $dbu}] [expr {double($accum_x + $tier_width) / $dbu}] \
  [expr {double($accum_y + $memory_height) / $dbu}]]
lappend channels {*}[place_tier $accum_pairs $accum_x $accum_y {*}$geometry]

# Keep the open channel mouths free of cells that a route does not need
foreach channel $channels {
  lassign $channel pair lx ly ux uy
  if {$uy < $core_uy} {
    [odb::dbBlockage_create $block $lx $uy $ux [expr {$uy + $mouth_depth / 2}]] setSoft
  }
  if {$ly > $core_ly} {
    [odb::dbBlockage_create $block $lx [expr {$ly - $mouth_depth / 2}] $ux $ly] setSoft
  }
}

# Fix the memories and report where they stand
foreach inst [concat $slice_memories $accum_memories] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "Memory %-50s %-3s (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Add the unnamed logic that lies wholly between a channel's cells
# Synthesis flattens the channel module, so only its registers keep its name. A gate
# joins when each load of its output is in the channel or is such a gate, and the
# channel feeds it directly or through such gates. This takes in the read selects,
# the tier merge and the write data and address logic, also where an inverter stands
# between a register and the gate that it feeds.
proc loads_within {inst inside loading} {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {![dict exists $inside $other] && ![dict exists $loading $other]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc absorb_logic {members} {
  set inside {}
  foreach inst $members {
    dict set inside $inst 1
  }

  # Walk back from the channel through gates whose loads all lie in it
  set loading {}
  set front [dict keys $inside]
  for {set round 0} {$round < 6 && [llength $front] > 0} {incr round} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
          continue
        }
        foreach driver [$net getITerms] {
          set candidate [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $inside $candidate] || [dict exists $loading $candidate]} {
            continue
          }
          if {![string match _* [$candidate getName]] || [[$candidate getMaster] isSequential]} {
            continue
          }
          if {[loads_within $candidate $inside $loading]} {
            dict set loading $candidate 1
            lappend next $candidate
          }
        }
      }
    }
    set front $next
  }

  # Keep the gates that the channel feeds, walking forward
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {candidate flag} $loading {
      if {[dict exists $inside $candidate]} {
        continue
      }
      foreach iterm [$candidate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [dict exists $inside [$driver getInst]]} {
            dict set inside $candidate 1
            incr added
            break
          }
        }
        if {[dict exists $inside $candidate]} {
          break
        }
      }
    }
    if {$added == 0} {
      break
    }
  }
  return [dict keys $inside]
}

# Hold each channel module's cells in its channel
# A region is inclusive, so repair and clock buffers may still join them there.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set channel_boxes {}
set channel_memories {}
foreach channel $channels {
  lassign $channel pair lx ly ux uy
  foreach inst $pair {
    dict lappend channel_boxes [channel_path $inst] [list [expr {$lx + $halo}] $ly [expr {$ux - $halo}] $uy]
    dict lappend channel_memories [channel_path $inst] $inst
  }
}
dict for {path boxes} $channel_boxes {
  if {$path eq ""} {
    continue
  }
  set boxes [lsort -unique $boxes]
  set named {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string first "$path." [$inst getName]] == 0} {
      lappend named $inst
    }
  }
  set members {}
  set member_area 0.0
  foreach inst [absorb_logic [concat $named [dict get $channel_memories $path]]] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend members $inst
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box_area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    set box_area [expr {$box_area + double($ux - $lx) * ($uy - $ly)}]
  }
  set fill [expr {$member_area / $box_area}]
  if {$fill > 0.6} {
    puts [format "Channel %s: %d cells would fill %.0f%% of it, left free" $path [llength $members] [expr {100 * $fill}]]
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $path _ region_name
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $region_name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Channel %s: %d cells fenced, %d of them unnamed logic, %.0f%% full" $path [llength $members] \
    [expr {[llength $members] - [llength $named]}] [expr {100 * $fill}]]
}
