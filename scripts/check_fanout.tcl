# Register fanout check

set limit 24

# Read the design
# A DEF needs the kit's LEFs first; a database written by the open tools carries them.
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHECK_DESIGN)
puts "Fanout: reading $design"
if {[catch {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
      $platform/lef/fakeram_256x128.lef] {
      read_lef $lef
    }
    read_def $design
  }
} message]} {
  puts "Fanout: cannot read the design: $message"
  puts "FAIL"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "Fanout: the design holds no instance"
  puts "FAIL"
  exit 1
}

# Follow a net through buffers and inverters to the pins it reaches
proc reached_pins {net} {
  set pins {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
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
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Sort the flops into datapath registers and the rest
# A datapath register is every flop except the clock and reset trees' own cells
# (flops whose output reaches a clock pin or an asynchronous set or reset pin)
# and the synchronizers (the asynchronous reset flops of the two-flop and reset
# synchronizers). Clock gates and memories are not flops.
set registers {}
set synchronizers 0
set tree_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} $master_name]} {
    continue
  }
  if {[regexp {^DFFASR} $master_name]} {
    incr synchronizers
    continue
  }
  set in_tree 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [reached_pins [$iterm getNet]] {
      set pin_name [[$pin getMTerm] getName]
      if {[[$pin getMTerm] getSigType] eq "CLOCK" || [regexp {^(CLK|SETN|RESETN)$} $pin_name]} {
        set in_tree 1
      }
    }
  }
  if {$in_tree} {
    incr tree_cells
    continue
  }
  lappend registers $inst
}
puts "Fanout: [llength $registers] datapath registers, $synchronizers synchronizer flops and $tree_cells clock or reset tree flops left out"
if {[llength $registers] == 0} {
  puts "Fanout: no datapath register found"
  puts "FAIL"
  exit 1
}

# Count the sinks on each register's output nets
# Every input pin on the net counts, the next flop's scan input included, and so
# does an output port.
set rows {}
foreach inst $registers {
  set sinks 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend nets [$net getName]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr sinks
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
  }
  lappend rows [list $sinks [$inst getName] [[$inst getMaster] getName] $nets]
}
set rows [lsort -integer -decreasing -index 0 $rows]

# Report the worst ten and every register over the limit
puts [format "%6s  %-26s  %s" Sinks Master Register]
foreach row [lrange $rows 0 9] {
  lassign $row sinks name master_name
  puts [format "%6d  %-26s  %s" $sinks $master_name $name]
}
set over {}
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    lappend over $row
  }
}
if {[llength $over] > 10} {
  puts "Fanout: registers over $limit sinks beyond the worst ten"
  foreach row [lrange $over 10 end] {
    lassign $row sinks name master_name
    puts [format "%6d  %-26s  %s" $sinks $master_name $name]
  }
}

set summary "Fanout: largest [lindex $rows 0 0] sinks, limit $limit, [llength $over] registers over it"

# Write the distribution and the twenty largest
# A report is the result itself, so only a missing input fails it.
if {[info exists ::env(CHECK_REPORT)]} {
  set bins {{0 0} {1 1} {2 2} {3 4} {5 8} {9 16} {17 24} {25 32} {33 64} {65 1000000}}
  set counts {}
  foreach row $rows {
    foreach bin $bins {
      lassign $bin low high
      if {[lindex $row 0] >= $low && [lindex $row 0] <= $high} {
        dict incr counts $bin
        break
      }
    }
  }
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel "Datapath register fanout: [file tail $design], [llength $rows] registers"
  puts $channel ""
  puts $channel [format "%-9s  %9s  %7s" Sinks Registers Share]
  foreach bin $bins {
    lassign $bin low high
    set count [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]
    set label [expr {$low == $high ? $low : ($high >= 1000000 ? "$low and up" : "$low to $high")}]
    puts $channel [format "%-9s  %9d  %6.2f%%" $label $count [expr {100.0 * $count / [llength $rows]}]]
  }
  puts $channel ""
  puts $channel [format "%6s  %-26s  %s" Sinks Master Register]
  foreach row [lrange $rows 0 19] {
    lassign $row sinks name master_name
    puts $channel [format "%6d  %-26s  %s" $sinks $master_name $name]
  }
  puts $channel ""
  puts $channel $summary
  close $channel
  puts $summary
  puts "Fanout: wrote $::env(CHECK_REPORT)"
  exit 0
}

# Report the verdict
puts $summary
if {[llength $over] > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
