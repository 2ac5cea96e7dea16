# Timing model against the flat design

source [file dirname [info script]]/common.tcl

proc fail {message} {
  puts "MODEL CHECK FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file exists $path]} {
    fail "$name names $path, which is missing"
  }
  return $path
}

set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set output_dir [setting HANDOFF_MODEL_DIR]
file mkdir $output_dir
set reference_table $output_dir/reference_$corner.txt

proc model_table {liberty} {
  return $::output_dir/[file rootname [file tail $liberty]]_model.txt
}

# Read and write the slack tables
# A table is written under a temporary name and renamed once complete, so a
# session that stops halfway leaves no table behind.
proc write_table {path lines} {
  set channel [open $path.part w]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel "end [llength $lines]"
  close $channel
  file rename -force $path.part $path
  puts "Model check: wrote $path"
}

proc read_table {path} {
  if {![file exists $path]} {
    fail "the table $path is missing"
  }
  set table [dict create ports {} periods {} notes {} references {} insertions {} budgets {}]
  set channel [open $path]
  set count 0
  set ended 0
  while {[gets $channel line] >= 0} {
    if {$ended} {
      fail "$path: a line after the end: $line"
    }
    set number {-?[0-9]+\.[0-9]+}
    if {[regexp "^corner (SS|TT|FF)\$" $line -> value]} {
      dict set table corner $value
    } elseif {[regexp "^port (\\S+) (input|output) ($number|none) ($number|none)\$" $line -> name direction setup hold]} {
      if {[dict exists $table ports $name]} {
        fail "$path: port $name is listed twice"
      }
      dict set table ports $name [dict create direction $direction setup $setup hold $hold]
    } elseif {[regexp "^period (\\S+) ($number)\$" $line -> clock value]} {
      dict set table periods $clock $value
    } elseif {[regexp "^reference (\\S+) ($number) ($number)\$" $line -> clock early late]} {
      dict set table references $clock [list $early $late]
    } elseif {[regexp "^insertion (\\S+) ($number)\$" $line -> clock value]} {
      dict set table insertions $clock $value
    } elseif {[regexp "^budget (\\S+) (\\S+) ($number)\$" $line -> port clock capacitance]} {
      dict set table budgets $port [list $clock $capacitance]
    } elseif {[regexp {^note (.*)$} $line -> text]} {
      dict lappend table notes $text
    } elseif {[regexp {^end ([0-9]+)$} $line -> expected]} {
      if {$expected != $count} {
        fail "$path: the end line counts $expected lines, the table has $count"
      }
      set ended 1
      continue
    } else {
      fail "$path: unparsed line: $line"
    }
    incr count
  }
  close $channel
  if {!$ended} {
    fail "$path: no end line, so the session that wrote it did not finish"
  }
  if {![dict exists $table corner]} {
    fail "$path: no corner line"
  }
  return $table
}

proc describe {row} {
  lassign $row name check flat timed difference
  return [format "%+.3f ps at %s %s (design %.3f, model %.3f)" $difference $name $check $flat $timed]
}

proc picoseconds {value} {
  return [format %.3f $value]
}

# Find the worst slack of the paths from an input or to an output
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set option -from
  } else {
    set option -to
  }
  set worst none
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [picoseconds $worst]
}

proc port_lines {} {
  set ports {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      lappend ports [get_full_name $port]
    } elseif {$direction ni {power ground}} {
      fail "port [get_full_name $port] is $direction"
    }
  }
  set lines {}
  set unconstrained 0
  foreach name [lsort -dictionary $ports] {
    set port [get_ports $name]
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    if {$setup eq "none" && $hold eq "none"} {
      incr unconstrained
    }
    lappend lines "port $name [get_property $port direction] $setup $hold"
    if {[llength $lines] % 50 == 0 || [llength $lines] == [llength $ports]} {
      puts "Model check: [llength $lines] of [llength $ports] ports timed"
    }
  }
  puts "Model check: $unconstrained ports without any path"
  return $lines
}

proc check_time_unit {} {
  if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
    fail "the time unit is not 1 ps"
  }
}

switch -- $mode {
  reference {
    file delete -force $reference_table
    set_thread_count 4
    set def [input_file HANDOFF_DEF]
    set spef [input_file HANDOFF_SPEF]

    # Time the flat design as sign-off does
    # The budgets of the constraints follow the built tree, and the SPEF is
    # read again so that the loads set by the constraints are annotated.
    read_corner_libraries $corner
    foreach lef [kit_lefs] {
      read_lef $lef
    }
    read_def $def
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [input_file HANDOFF_SDC]
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
    check_time_unit

    # Silence the warning that clk and hclk share no period, which every search repeats
    suppress_message STA 1010

    # Record where the budgets of each clock start
    set lines [list "corner $corner" "note flat design $def with $spef"]
    foreach clock {clk hclk} {
      set reference [at_mean_arrival $clock]
      if {[llength $reference] != 4} {
        fail "the constraints give $clock no reference register: $reference"
      }
      set pin [lindex $reference 3]
      lappend lines "note $clock budgets from [get_full_name $pin]"
      lappend lines "reference $clock [picoseconds [get_property $pin arrival_min_rise]]\
        [picoseconds [get_property $pin arrival_max_rise]]"
    }
    puts "Model check: worst setup slack [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
      hold [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

    lappend lines {*}[port_lines]

    # Take each clock's minimum period from its register paths
    # Every output can be the endpoint of at most one of the paths found, so
    # one path more than there are outputs always reaches a register.
    set limit [expr {[llength [all_outputs]] + 1}]
    foreach name {clk hclk} {
      set clock [get_clocks $name]
      set paths [find_timing_paths -from [all_registers -clock $name] -to $clock -path_delay max \
        -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $end]] eq "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        fail "no register-to-register path of $name"
      }
      set period [expr {[sta::time_sta_ui [$clock period]] - [get_property $worst slack]}]
      puts "Model check: $name minimum period [picoseconds $period] ps, from\
        [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
      lappend lines "period $name [picoseconds $period]"
    }
    write_table $reference_table $lines
  }

  model {
    set liberty [input_file HANDOFF_LIBERTY]
    set table [model_table $liberty]
    file delete -force $table
    set name [file rootname [file tail $liberty]]
    set_thread_count 4

    # Read the model and the corner's cells for the outside drivers
    read_corner_libraries $corner
    read_liberty $liberty
    set cell [lindex [get_lib_cells -quiet */saltpan_vrc] 0]
    if {$cell eq ""} {
      fail "$liberty has no cell saltpan_vrc"
    }
    check_time_unit

    # List the model's pins, with each bus under its own name
    set buses {}
    set singles {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus] || [$pin is_bundle]} {
        continue
      }
      set pin_name [get_name $pin]
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        fail "pin $pin_name of the model is $direction"
      }
      dict set directions $pin_name $direction
      if {[regexp {^(\w+)\[([0-9]+)\]$} $pin_name -> bus bit]} {
        dict lappend buses $bus $bit
      } else {
        lappend singles $pin_name
      }
    }

    # Write a top level with one instance of the model
    set declarations {}
    set connections {}
    foreach pin $singles {
      lappend declarations "  [dict get $directions $pin] $pin;"
      lappend connections ".$pin\($pin\)"
    }
    dict for {bus bits} $buses {
      set direction [dict get $directions "$bus\[[lindex $bits 0]\]"]
      lappend declarations "  $direction \[[lindex $bits 0]:[lindex $bits end]\] $bus;"
      lappend connections ".$bus\($bus\)"
    }
    set netlist $output_dir/${name}_top.v
    set channel [open $netlist w]
    puts $channel "module saltpan_vrc_top ([join [concat $singles [dict keys $buses]] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  saltpan_vrc u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    # Give the cell a LEF master, since the database links no cell without one
    # The abstract carries the pin names only, as the model session has no layout.
    set abstract $output_dir/${name}_top.lef
    set channel [open $abstract w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nMACRO saltpan_vrc\n  CLASS BLOCK ;\n  SIZE 1 BY 1 ;"
    dict for {pin direction} $directions {
      puts $channel "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n  END $pin"
    }
    puts $channel "END saltpan_vrc\nEND LIBRARY"
    close $channel
    foreach lef [kit_lefs] {
      read_lef $lef
    }
    read_lef $abstract
    read_verilog $netlist
    link_design saltpan_vrc_top
    puts "Model check: [dict size $directions] pins of $liberty on one instance"

    # Hold the port budgets until the clock insertion is known
    # The constraints refer the budgets to the mean tree arrival, which a model has no
    # register for, so each is moved by the model's insertion delay when it is set.
    set budgets {}
    rename set_input_delay constraints_set_input_delay
    rename set_output_delay constraints_set_output_delay
    proc set_input_delay {args} {
      lappend ::budgets [list input $args]
    }
    proc set_output_delay {args} {
      lappend ::budgets [list output $args]
    }
    read_sdc [input_file HANDOFF_SDC]
    rename set_input_delay ""
    rename set_output_delay ""
    rename constraints_set_input_delay set_input_delay
    rename constraints_set_output_delay set_output_delay
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation

    # Keep the constraints' derates on the model
    # The model carries them in its setup and hold arcs and not in its delay arcs,
    # and a cell delay derate reaches delay arcs alone, so each arc is derated once.

    # Read each clock's insertion delay at the pin's slew in this session
    with_output_to_variable latency_report {report_clock_latency -include_internal_latency -digits 3}
    set insertion {}
    foreach clock {clk hclk} {
      set late ""
      set current ""
      set edge ""
      foreach line [split $latency_report \n] {
        if {[regexp {^Clock (\S+)$} $line -> current]} {
          set edge ""
        } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
          continue
        } elseif {$current eq $clock && $edge eq "rise" && \
            [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency$} $line -> early late]} {
          break
        }
      }
      if {$late eq ""} {
        fail "the timer gives no internal latency for $clock, so the model has no clock-tree arc on it"
      }
      dict set insertion $clock $late
      set pin [get_pins u_block/$clock]
      puts "Model check: $clock insertion [picoseconds $late] ps at a slew of\
        [picoseconds [get_property $pin slew_max_rise]] ps, clock arrival at the pin\
        [picoseconds [get_property $pin arrival_min_rise]] to [picoseconds [get_property $pin arrival_max_rise]] ps"
    }

    # Set the budgets from the model's clock pin
    set port_clocks {}
    foreach budget $budgets {
      lassign $budget direction arguments
      set words {}
      set values {}
      set clock ""
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock {
            incr index
            set clock [lindex $arguments $index]
            lappend words -clock $clock
          }
          -reference_pin {
            fail "a $direction budget has a reference pin, which the model has no register for"
          }
          default {
            if {[string match -* $word] && ![string is double -strict $word]} {
              lappend words $word
            } else {
              lappend values $word
            }
          }
        }
      }
      if {$clock eq "" || [llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        fail "unparsed $direction budget: $arguments"
      }
      set clock_name [get_name [get_clocks $clock]]
      if {![dict exists $insertion $clock_name]} {
        fail "a $direction budget refers to $clock_name, which has no insertion delay"
      }
      lassign $values delay ports
      foreach port $ports {
        dict set port_clocks [get_full_name $port] $clock_name
      }
      if {$direction eq "input"} {
        set_input_delay {*}$words [expr {$delay + [dict get $insertion $clock_name]}] $ports
      } else {
        set_output_delay {*}$words [expr {$delay - [dict get $insertion $clock_name]}] $ports
      }
    }
    puts "Model check: [llength $budgets] budgets set from the clock pins"

    set lines [list "corner $corner" "note model $liberty"]
    dict for {clock value} $insertion {
      lappend lines "insertion $clock [picoseconds $value]"
    }
    dict for {port clock} $port_clocks {
      lappend lines "budget $port $clock [format %.3f [get_property [get_lib_pins */saltpan_vrc/$port] capacitance]]"
    }
    lappend lines {*}[port_lines]

    # Take each clock's minimum period from the model's own arc
    with_output_to_variable period_report {report_check_types -min_period -verbose -max_count 100 -digits 3}
    set periods {}
    set pin ""
    foreach line [split $period_report \n] {
      if {[regexp {^Pin: u_block/(\S+)$} $line -> pin]} {
        continue
      }
      if {$pin ne "" && [regexp {^\s*-?([0-9.]+)\s+min period$} $line -> period]} {
        dict set periods $pin $period
        set pin ""
      }
    }
    foreach clock {clk hclk} {
      if {![dict exists $periods $clock]} {
        fail "the model has no minimum_period arc for $clock"
      }
      set period [dict get $periods $clock]
      puts "Model check: $clock minimum period [picoseconds $period] ps"
      lappend lines "period $clock [picoseconds $period]"
    }
    write_table $table $lines
  }

  compare {
    set tolerance [setting HANDOFF_TOLERANCE]
    set long_net_tolerance [setting HANDOFF_LONG_NET_TOLERANCE]
    set long_net_load [setting HANDOFF_LONG_NET_FF]
    foreach value [list $tolerance $long_net_tolerance $long_net_load] {
      if {![string is double -strict $value] || $value <= 0} {
        fail "a tolerance or load of $value is not a positive number"
      }
    }
    set model_table [model_table [setting HANDOFF_LIBERTY]]
    puts "Model check: $model_table against $reference_table, tolerance $tolerance ps"
    set reference [read_table $reference_table]
    set model [read_table $model_table]
    foreach table [list $reference $model] path [list $reference_table $model_table] {
      if {[dict get $table corner] ne $corner} {
        fail "$path is for corner [dict get $table corner], not $corner"
      }
    }
    foreach side {reference model} table [list $reference $model] {
      foreach note [dict get $table notes] {
        puts "Model check: $side: $note"
      }
    }

    # Find where each clock's budgets start on both sides
    # The design refers its budgets to one register's late arrival for setup and
    # early arrival for hold, the model to its clock-tree arc. The difference of
    # the two points moves every port of that clock alike and is taken out.
    set offsets {}
    foreach clock {clk hclk} {
      if {![dict exists $reference references $clock] || ![dict exists $model insertions $clock]} {
        fail "no budget reference of $clock in the tables"
      }
      lassign [dict get $reference references $clock] early late
      set insertion [dict get $model insertions $clock]
      dict set offsets $clock input setup [expr {$late - $insertion}]
      dict set offsets $clock input hold [expr {$insertion - $early}]
      dict set offsets $clock output setup [expr {$insertion - $late}]
      dict set offsets $clock output hold [expr {$early - $insertion}]
      puts "Model check: $clock budgets from [picoseconds $early] ps early and [picoseconds $late] ps late\
        in the design, from [picoseconds $insertion] ps in the model"
    }

    # Pair every port and check of the two tables
    set faults {}
    set rows {}
    set unconstrained 0
    set unclocked {}
    set long_nets {}
    set names [lsort -dictionary -unique [concat [dict keys [dict get $reference ports]] [dict keys [dict get $model ports]]]]
    foreach name $names {
      foreach side {reference model} table [list $reference $model] {
        if {![dict exists $table ports $name]} {
          lappend faults "port $name is missing from the $side table"
        }
      }
      if {![dict exists $reference ports $name] || ![dict exists $model ports $name]} {
        continue
      }
      set expected [dict get $reference ports $name]
      set found [dict get $model ports $name]

      # Leave out ports bounded without a clock
      # The resets and scan ports have set_max_delay -ignore_clock_latency
      # bounds, which a model arc that counts from the clock pin cannot carry.
      if {![dict exists $model budgets $name]} {
        if {[dict get $expected setup] ne "none" || [dict get $expected hold] ne "none"} {
          lappend unclocked $name
        }
        continue
      }
      lassign [dict get $model budgets $name] clock load
      set limit $tolerance
      if {[dict get $found direction] eq "input" && $load > $long_net_load} {
        set limit $long_net_tolerance
        lappend long_nets $name
      }
      if {[dict get $expected direction] ne [dict get $found direction]} {
        lappend faults "port $name is an [dict get $expected direction] of the design and an [dict get $found direction] of the model"
        continue
      }
      foreach check {setup hold} {
        set flat [dict get $expected $check]
        set timed [dict get $found $check]
        if {$flat eq "none" && $timed eq "none"} {
          incr unconstrained
        } elseif {$flat eq "none" || $timed eq "none"} {
          lappend faults "$name $check slack is $flat in the design and $timed in the model"
        } else {
          set offset [dict get $offsets $clock [dict get $found direction] $check]
          lappend rows [list $name $check $flat $timed [expr {$timed - $flat - $offset}] $limit]
        }
      }
    }
    puts "Model check: [llength $names] ports paired, [llength $rows] slacks to compare, $unconstrained without a path on both sides"
    puts "Model check: [llength $unclocked] ports bounded without a clock left out: [join $unclocked]"
    puts "Model check: [llength $long_nets] inputs over $long_net_load fF held to $long_net_tolerance ps: [join $long_nets]"
    foreach clock {clk hclk} {
      foreach side {reference model} table [list $reference $model] {
        if {![dict exists $table periods $clock]} {
          lappend faults "the $side table has no minimum period of $clock"
        }
      }
      if {[dict exists $reference periods $clock] && [dict exists $model periods $clock]} {
        set flat [dict get $reference periods $clock]
        set timed [dict get $model periods $clock]
        lappend rows [list $clock "min period" $flat $timed [expr {$timed - $flat}] $tolerance]
      }
    }

    # Hold the model's clk minimum period to the grade's period
    if {[info exists ::env(HANDOFF_CLK_PERIOD)] && $::env(HANDOFF_CLK_PERIOD) ne "" && [dict exists $model periods clk]} {
      set bound $::env(HANDOFF_CLK_PERIOD)
      set timed [dict get $model periods clk]
      puts "Model check: clk minimum period [format %.1f $timed] ps, bound $bound ps"
      if {$timed > $bound} {
        lappend faults "the model's clk minimum period [format %.1f $timed] ps is over the period of $bound ps"
      }
    }

    # Report the largest differences and every one over the tolerance
    set over {}
    set largest ""
    set highest ""
    set lowest ""
    foreach row $rows {
      set difference [lindex $row 4]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 4])} {
        set largest $row
      }
      if {$highest eq "" || $difference > [lindex $highest 4]} {
        set highest $row
      }
      if {$lowest eq "" || $difference < [lindex $lowest 4]} {
        set lowest $row
      }
      if {abs($difference) > [lindex $row 5]} {
        lappend over $row
      }
    }
    if {[llength $rows] == 0} {
      fail "no slack to compare"
    }
    puts "Model check: [llength $rows] differences compared, model minus design less the budget offset"
    puts "Model check: largest difference [describe $largest]"
    puts "Model check: most positive [describe $highest], most negative [describe $lowest]"
    if {[llength $over] > 0} {
      puts "Model check: [llength $over] differences over their tolerance"
      puts [format "%-20s %-10s %10s %10s %10s" Port Check Design Model Difference]
      foreach row [lsort -real -decreasing -index end [lmap row $over {linsert $row end [expr {abs([lindex $row 4])}]}]] {
        lassign $row name check flat timed difference limit
        puts [format "%-20s %-10s %10.3f %10.3f %+10.3f" $name $check $flat $timed $difference]
      }
    }
    foreach fault $faults {
      puts "Model check: $fault"
    }

    set reasons {}
    if {[llength $faults] > 0} {
      lappend reasons "[llength $faults] ports, slacks or periods on one side only, first: [lindex $faults 0]"
    }
    if {[llength $over] > 0} {
      lappend reasons "[llength $over] differences over their tolerance, from [format %+.3f [lindex $lowest 4]] ps at\
        [join [lrange $lowest 0 1]] to [format %+.3f [lindex $highest 4]] ps at [join [lrange $highest 0 1]]"
    }
    if {[llength $reasons] > 0} {
      fail [join $reasons "; "]
    }
    puts "MODEL CHECK PASS"
  }

  default {
    fail "unknown mode $mode"
  }
}
exit 0
