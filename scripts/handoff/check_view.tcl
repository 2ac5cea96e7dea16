# Hand-off view read-back

source [file dirname [info script]]/common.tcl
set view $::env(HANDOFF_VIEW)
set view_file $::env(HANDOFF_FILE)
set_thread_count 4

proc fail {message} {
  puts "Handoff: $::view: $message"
  puts "FAIL"
  exit 1
}

proc note {message} {
  puts "Handoff: $::view: $message"
}

# Run a read command and keep what it printed
# A name that matches nothing is only a warning in the timer, so the output is
# searched for warnings as well as for errors.
proc read_quietly {command} {
  set text ""
  if {[catch {with_output_to_variable text $command} message]} {
    puts $text
    fail "[lindex $command 0] stopped: $message"
  }
  puts -nonewline $text
  set errors [regexp -all -inline -line {^.*\[ERROR [A-Z]+-[0-9]+\].*$} $text]
  if {[llength $errors] > 0} {
    fail "[lindex $command 0] reported [llength $errors] errors, first: [string trim [lindex $errors 0]]"
  }
  return $text
}

proc unmatched {text} {
  return [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-[0-9]+\].*not found.*$} $text]
}

if {![file exists $view_file]} {
  fail "$view_file is missing"
}
if {[file size $view_file] == 0} {
  fail "$view_file is empty"
}
note "reading $view_file ([file size $view_file] bytes)"
if {[catch {read_record $::env(HANDOFF_RECORD)} record]} {
  fail "cannot read the database record: $record"
}
lassign [lmap value [dict get $record die] {to_nanometres $value}] die_lx die_ly die_ux die_uy
set signal_pins {}
dict for {name pin} [dict get $record pins] {
  if {[lindex $pin 0] ni {POWER GROUND}} {
    dict set signal_pins $name $pin
  }
}

# Read the SS netlist views and link a netlist
proc link_netlist {netlist} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  read_corner_libraries SS
  read_quietly [list read_verilog $netlist]
  set text [read_quietly {link_design saltpan_vrc}]
  set block [ord::get_db_block]

  # Accept a supply connection that only the LEF knows
  # The SRAM's Liberty has no supply pins, so the netlist with supplies names
  # VDD and VSS pins that the timer cannot find on it.
  set supplies 0
  foreach line [unmatched $text] {
    if {[regexp {instance (\S+)\s+port (\S+) not found} $line -> name port]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string trimleft $name \\]]]
      if {$inst ne "NULL"} {
        set mterm [[$inst getMaster] findMTerm $port]
        if {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}} {
          incr supplies
          continue
        }
      }
    }
    fail "link_design: [string trim $line]"
  }
  if {$supplies > 0} {
    note "$supplies supply connections to cells whose Liberty has no supply pins"
  }

  # Check that every cell but the fillers and taps has a timing view
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      dict set masters [$master getName] 1
    }
  }
  foreach name [dict keys $masters] {
    if {[get_lib_cells -quiet */$name] eq ""} {
      fail "no SS Liberty for $name"
    }
  }
  return $block
}

proc overlaps {box area} {
  lassign $area lx ly ux uy
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

switch -- $view {
  lef {
    # Read the abstract on the kit's technology
    read_lef [lindex [kit_lefs] 0]
    if {[catch {read_lef $view_file} message]} {
      fail "read_lef stopped: $message"
    }
    set master [[ord::get_db] findMaster saltpan_vrc]
    if {$master eq "NULL"} {
      fail "no macro saltpan_vrc"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {$dbu != 1000} {
      fail "the technology has $dbu units a micron, the record counts in nanometres"
    }

    # Compare the size with the die
    set width [$master getWidth]
    set height [$master getHeight]
    note [format "size %.3f x %.3f um, die %.3f x %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}] \
      [expr {($die_ux - $die_lx) / 1000.0}] [expr {($die_uy - $die_ly) / 1000.0}]]
    if {$width != $die_ux - $die_lx || $height != $die_uy - $die_ly} {
      fail "the macro's size differs from the die"
    }

    # Check the obstructions on M1 to M7 and the keep-out
    set keepout [keepout_box $width $height]
    note [format "keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {expr {$value / 1000.0}}]]
    set lower_metals {M1 M2 M3 M4 M5 M6 M7}
    set blocked {}
    set faults {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      dict incr blocked $layer
      if {$layer in $lower_metals && [overlaps $box $keepout]} {
        lappend faults [format "obstruction on %s at %.3f %.3f %.3f %.3f um" $layer \
          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
    foreach layer $lower_metals {
      if {![dict exists $blocked $layer]} {
        fail "no obstruction on $layer, so the top could route through the block"
      }
    }
    note "obstructions by layer: $blocked"

    # Compare each pin with the database's
    set seen {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {![dict exists $record pins $name]} {
        fail "pin $name is not a port of the database"
      }
      dict set seen $name 1
      lassign [dict get $record pins $name] type layers edges
      if {[$mterm getSigType] ne $type} {
        fail "pin $name is [$mterm getSigType], the database has $type"
      }
      set pin_layers {}
      set pin_edges {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend pin_layers $layer
          if {$layer in $lower_metals && [overlaps $box $keepout]} {
            lappend faults "pin $name on $layer"
          }
          if {[$box xMin] <= 0} { lappend pin_edges west }
          if {[$box xMax] >= $width} { lappend pin_edges east }
          if {[$box yMin] <= 0} { lappend pin_edges south }
          if {[$box yMax] >= $height} { lappend pin_edges north }
        }
      }
      set pin_layers [lsort -unique $pin_layers]
      set pin_edges [lsort -unique $pin_edges]
      if {$pin_layers eq ""} {
        fail "pin $name has no shape"
      }
      if {$type in {POWER GROUND}} {
        if {$pin_layers ne "M9"} {
          fail "supply pin $name lies on $pin_layers, not on M9 alone"
        }
        continue
      }
      if {$pin_layers ne $layers} {
        fail "pin $name lies on $pin_layers, the database has $layers"
      }
      if {$pin_edges eq "" || $pin_edges ne $edges} {
        fail "pin $name reaches the edges {$pin_edges}, the database has {$edges}"
      }
    }
    foreach name [dict keys [dict get $record pins]] {
      if {![dict exists $seen $name]} {
        fail "port $name of the database has no pin"
      }
    }
    if {[llength $faults] > 0} {
      foreach fault [lrange $faults 0 9] {
        note "in the keep-out: $fault"
      }
      fail "[llength $faults] shapes on M1 to M7 in the keep-out"
    }
    note "[dict size $seen] pins match the database, supplies on M9, keep-out clear on M1 to M7"
  }

  liberty {
    # Read the model and find the block's cell
    read_quietly [list read_liberty $view_file]
    set cell [lindex [get_lib_cells -quiet */saltpan_vrc] 0]
    if {$cell eq ""} {
      fail "no cell saltpan_vrc"
    }

    # Compare the ports with the database's signal pins
    set ports {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus] && ![$pin is_bundle]} {
        dict set ports [get_name $pin] 1
      }
    }
    foreach name [dict keys $signal_pins] {
      if {![dict exists $ports $name]} {
        fail "port $name has no pin in the model"
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $signal_pins $name]} {
        fail "pin $name is not a signal port of the database"
      }
    }

    # Count the arcs by role
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    note "[dict size $ports] pins, arcs: $roles"
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        fail "no $role arc"
      }
    }

    # Require a minimum period on each clock
    # A model without the arc would pass every period check of the chip-level flow.
    set periods {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "period"} {
        dict set periods [get_name [$arc_set from]] 1
      }
    }
    foreach clock {clk hclk} {
      if {![dict exists $periods $clock]} {
        fail "no minimum_period arc for $clock"
      }
    }
  }

  netlist {
    # Link the netlist and count its instances against the database
    set block [link_netlist $view_file]
    set count [llength [$block getInsts]]
    set expected [dict get $record instances]
    if {[info exists ::env(HANDOFF_LOGIC_ONLY)] && $::env(HANDOFF_LOGIC_ONLY)} {
      set expected [expr {$expected - [dict get $record physical]}]
    }
    note "$count instances linked, the database gives $expected"
    if {$count != $expected} {
      fail "the netlist has $count instances, not $expected"
    }
    set ports [llength [$block getBTerms]]
    set record_ports [dict size [dict get $record pins]]
    if {[info exists ::env(HANDOFF_LOGIC_ONLY)] && $::env(HANDOFF_LOGIC_ONLY)} {
      set record_ports [dict size $signal_pins]
    }
    if {$ports != $record_ports} {
      fail "the netlist has $ports ports, the database $record_ports"
    }
  }

  spef {
    # Annotate the linked netlist
    link_netlist $::env(HANDOFF_NETLIST)
    set text [read_quietly [list read_spef $view_file]]
    set missing [unmatched $text]
    if {[llength $missing] > 0} {
      fail "[llength $missing] names of the SPEF not found in the netlist, first: [lindex $missing 0]"
    }

    # Count the drivers left without parasitics
    # A driver whose net reaches no load has no wire to extract, such as an
    # adder's unused carry or an SRAM's unread output bit.
    set report [read_quietly {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
      fail "no count of unannotated drivers in report_parasitic_annotation"
    }
    set floating 0
    set loaded {}
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      # An input port that drives nothing has no wire either
      set pin [get_pins -quiet $name]
      set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
      if {$pin eq "" && $port eq ""} {
        fail "unparsed line of report_parasitic_annotation: $line"
      }
      if {$port ne ""} {
        set net [get_nets -quiet $name]
        set outside 0
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set outside [llength [get_ports -quiet -of_objects $net]]
      }
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + $outside == 0} {
        incr floating
      } else {
        lappend loaded $name
      }
    }
    note "$unannotated unannotated drivers, $floating of them without loads"
    if {$floating + [llength $loaded] != $unannotated} {
      fail "the report lists [expr {$floating + [llength $loaded]}] drivers, not $unannotated"
    }
    if {[llength $loaded] > 0} {
      fail "[llength $loaded] drivers with loads have no parasitics, first: [lindex $loaded 0]"
    }
  }

  sdc {
    # Apply the constraints to the linked netlist
    link_netlist $::env(HANDOFF_NETLIST)
    set text [read_quietly [list read_sdc $view_file]]
    set missing [unmatched $text]
    if {[llength $missing] > 0} {
      fail "[llength $missing] objects not found, first: [string trim [lindex $missing 0]]"
    }
    set warnings [regexp -all -line {\[WARNING STA-[0-9]+\]} $text]
    note "[llength [all_clocks]] clocks, $warnings other warnings"
    if {[llength [all_clocks]] == 0} {
      fail "no clock defined"
    }
  }

  default {
    fail "unknown view"
  }
}

puts "PASS"
exit 0
