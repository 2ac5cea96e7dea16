# Scan stitch by location

set block [ord::get_db_block]

# Place once without timing for the chain order
# The flow skips its own pass here when every pin is fixed already.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Trace a clock pin back to its source
# A flop behind the test clock mux reports the mux, so the two domains differ.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Mark the first stages of synchronizers
# A first stage takes its data straight from a flop of the other domain.
proc is_first_stage {flop} {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [[$driver getMaster] isSequential] && \
        [clock_source $clock_pin] ne [clock_source [$flop findITerm CLK]]} {
      return 1
    }
  }
  return 0
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
set chains 16
if {$total < $chains} {
  utl::error FLW 931 "Only $total scan flops for $chains chains"
}

# Cut the flops into sixteen columns of equal count, west to east
# Each chain climbs the west half of its column and comes down the east half, so
# it starts and ends at the south edge next to its ports.
set flops [lsort -integer -index 1 $flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set lengths {}
set wire 0
set moved_ends 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set order [lmap entry [concat $up $down] {lindex $entry 0}]

  # Keep a synchronizer's first stage off the end of the chain
  if {[is_first_stage [lindex $order end]]} {
    for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_first_stage [lindex $order $i]]} {
        set first_stage [lindex $order end]
        lset order end [lindex $order $i]
        lset order $i $first_stage
        incr moved_ends
        break
      }
    }
  }

  # Wire scan_in, each QN to the next SI, and the last QN to scan_out
  set input [$block findBTerm "scan_in\[$k\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    $input connect $net
  }
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }

  # Free scan_out from its tie and drive it from the chain
  set output [$block findBTerm "scan_out\[$k\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $output connect $net
  lappend lengths $length
}
puts "Scan stitch: $total flops in $chains chains of [lsort -integer -unique $lengths] flops"
puts [format "Scan stitch: %.0f um of chain wire by Manhattan distance, %d synchronizer ends moved" \
  [expr {double($wire) / [$block getDbUnitsPerMicron]}] $moved_ends]
