# Power by unit and cell class

package require json

set started [clock milliseconds]
set header {instance cell internal_w switching_w leakage_w total_w}
set parts {internal switching leakage total}
set classes_shown {{clock buffers} {clock gates} flops {other logic}}
set kinds [concat $classes_shown {{spare flops} {spare logic}} macro]
set spares "Spare cells"
set flavours {L LVT R RVT SL SLVT}
set library_groups {AO INVBUF OA SEQ SIMPLE}
set single [expr {2.0 ** -24}]
set ports "Output ports"
set other "Other"

# Register groups of the convolver lane, by the gate that clocks them in the RTL
set lane_groups {
  hold {current center older}
  x {left_s2 center_s2 right_s2 x_product_s3 x_ok_s3 x_sum_s4 x_ok_s4 x_s5 x_ok_s5}
  line {lower_s6 middle_s6 upper_s6}
  y {y_product_s7 y_ok_s7 y_sum_s8 y_ok_s8 y_entry_s9 y_entry_s10 y_entry_s11 next_entry_s12}
  z {next_entry_s13 previous_entry_s13 older_entry_s13 z_product_s14 z_ok_s14 z_sum_s15 z_ok_s15 z_s16
    z_valid_s16}
}
set lane_registers {}
set group_rank {}
dict for {group registers} $lane_groups {
  dict set group_rank $group [dict size $group_rank]
  foreach register $registers {
    dict set lane_registers $register $group
  }
}
set unit_order [list {Ingress} {Position and weight generator} {Weight table (\w)} {Tap copies (\w)} \
  {Lane (\d+) (\w+) group} {Lane (\d+) line delays} {Lane (\d+) compositor} {Slice channel (\d+)} \
  {Accumulator channel (\d+)} {Pixel output} {Stage control} {AHB registers} $ports $other]
set top_units {u_vox_ingress Ingress u_pixel_out {Pixel output} u_stage_control {Stage control}
  u_ahb_regs {AHB registers}}

proc fail {message} {
  puts "power_units: $message"
  puts "POWER UNITS FAIL"
  exit 1
}

proc progress {message} {
  puts [format {[%5.1f s] %s} [expr {([clock milliseconds] - $::started) / 1000.0}] $message]
  flush stdout
}

proc read_text {path} {
  if {[catch {
    set handle [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $handle
    }
    fconfigure $handle -translation auto -encoding utf-8
    set text [read $handle]
    close $handle
  } error]} {
    fail "cannot read $path: $error"
  }
  return $text
}

# Quote a list of strings as Python prints it
proc quoted_list {items} {
  set quoted {}
  foreach item $items {
    set quote [expr {[string first ' $item] >= 0 && [string first \" $item] < 0 ? "\"" : "'"}]
    lappend quoted $quote[string map [list \\ \\\\ $quote \\$quote \t \\t \n \\n \r \\r] $item]$quote
  }
  return "\[[join $quoted {, }]\]"
}

# Liberty

proc read_liberty {paths wanted} {
  global cell_pins cell_clocks cell_sequential cell_gate cell_macro
  set token [join {
    {\ycell\s*\(\s*"?([^\s")]+)"?\s*\)}
    {\y(?:pin|bus)\s*\(\s*"?([^\s")]+)"?\s*\)}
    {\ydirection\s*:\s*"?(\w+)}
    {\yclock\s*:\s*"?(true)}
    {\y(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(}
    {\y(clock_gating_integrated_cell)\s*:}
  } |]
  foreach path $paths {
    progress "reading [file tail $path]"

    # Keep the first model of each wanted cell
    set keep 0
    set pin ""
    foreach {match name pin_name direction clock group gate} [regexp -all -inline $token [read_text $path]] {
      if {$name ne ""} {
        set cell $name
        set keep [expr {$name in $wanted && ![info exists cell_pins($name)]}]
        if {$keep} {
          set cell_pins($name) {}
          set cell_clocks($name) {}
          set cell_sequential($name) 0
          set cell_gate($name) 0
          set cell_macro($name) 0
        }
        set pin ""
      } elseif {!$keep} {
        continue
      } elseif {$pin_name ne ""} {
        set pin $pin_name
      } elseif {$direction ne "" && $pin ne ""} {
        if {![dict exists $cell_pins($cell) $pin]} {
          dict set cell_pins($cell) $pin $direction
        }
      } elseif {$clock ne "" && $pin ne ""} {
        if {$pin ni $cell_clocks($cell)} {
          lappend cell_clocks($cell) $pin
        }
      } elseif {$group eq "memory"} {
        set cell_macro($cell) 1
      } elseif {$group ne ""} {
        set cell_sequential($cell) 1
      } elseif {$gate ne ""} {
        set cell_gate($cell) 1
      }
    }
  }
}

proc liberty_paths {folder cell_names} {
  global flavours library_groups
  set used {}
  set macros {}
  foreach name $cell_names {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict set used [dict get $flavours $flavour] 1
    } else {
      lappend macros $name
    }
  }
  set paths {}
  foreach group $library_groups {
    foreach flavour [lsort [dict keys $used]] {
      set found [glob -nocomplain -directory $folder asap7sc7p5t_${group}_${flavour}_TT_*.lib*]
      if {[llength $found] != 1} {
        fail "expected one $group $flavour typical library in $folder, found [llength $found]"
      }
      lappend paths [lindex $found 0]
    }
  }
  foreach name [lsort $macros] {
    lappend paths $folder/$name.lib
  }
  return $paths
}

# Netlist

proc read_netlist {path} {
  global instance_cell instance_pins
  set declaration {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)$}
  set instance {^(\S+)\s+\\?([^\s(]+)\s*\((.*)\)$}
  set connection {\.(\w+)\s*\(([^()]*)\)}
  set net_pattern {^(\\\S+|[A-Za-z_][\w$]*)(?:\s*(\[\d+\]))?$}
  set constant {^\d*'[bhd][0-9a-fA-FxzXZ]+$}
  set names {}
  set inputs {}
  set outputs {}
  set modules 0
  regsub -all {/\*([^*]|\*+[^*/])*\*+/|//[^\n]*} [read_text $path] " " text
  set number 0
  foreach statement [split $text ";"] {
    incr number
    set statement [string trim $statement]
    if {[string match endmodule* $statement]} {
      regsub {^endmodule\y} $statement "" statement
      set statement [string trim $statement]
    }
    if {$statement eq ""} {
      continue
    }
    if {[string match "module *" $statement]} {
      incr modules
      continue
    }

    # Declare ports and wires, bit by bit
    if {[string match {[iow]*} $statement] && [regexp $declaration $statement -> kind high low name]} {
      if {$high eq ""} {
        set bits [list $name]
      } else {
        scan "$high $low" "%d %d" high low
        set bits {}
        for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
          lappend bits "$name\[$index\]"
        }
      }
      foreach bit $bits {
        if {$kind in {input inout}} {
          dict set inputs $bit 1
        }
        if {$kind in {output inout}} {
          dict set outputs $bit 1
        }
      }
      continue
    }

    # Read an instance and its connections
    if {![regexp $instance $statement -> cell name body]} {
      regsub -all {\s+} $statement " " flat
      fail "$path: unparsed statement $number: [string range $flat 0 99]"
    }
    regsub -all $connection $body "" rest
    if {[string trim [string map {, ""} $rest]] ne ""} {
      fail "$path: unparsed connections of $name"
    }
    set pins {}
    foreach {match pin expression} [regexp -all -inline $connection $body] {
      set expression [string trim $expression]
      if {[string index $expression 0] eq "\{"} {
        set items [split [string range $expression 1 end-1] ,]
      } else {
        set items [list $expression]
      }
      set nets {}
      foreach item $items {
        set item [string trim $item]
        if {$item eq ""} {
          continue
        }
        if {[regexp $net_pattern $item -> net index]} {
          lappend nets $net$index
        } elseif {[regexp $constant $item]} {
          lappend nets ""
        } else {
          fail "$path: unparsed net $item of $name"
        }
      }
      dict set pins $pin $nets
    }
    if {[info exists instance_cell($name)]} {
      fail "$path: instance $name appears twice"
    }
    set instance_cell($name) $cell
    set instance_pins($name) $pins
    lappend names $name
  }
  if {$modules != 1} {
    fail "$path: expected one flat module, found $modules"
  }
  return [list $names [dict keys $inputs] [dict keys $outputs]]
}

# Units

proc register_name {name} {
  set path [split [lindex [split $name $] 0] .]
  return [list $path [regsub {\[.*} [lindex $path end] ""]]
}

proc unit_by_name {name} {
  global lane_registers lane_groups top_units
  lassign [register_name $name] path register
  set first [lindex $path 0]
  set gate ""
  if {$register eq "u_icg" && [llength $path] > 2} {
    set gate [lindex $path end-1]
  }
  set lane [expr {[llength $path] > 2 && [regexp {^g_lane\[(\d+)\]$} $first -> lane_number]}]
  if {$first eq "u_pos_weight_gen"} {
    if {[regexp {^([xyz])_table$} $register -> letter] || [regexp {^u_([xyz])_gate$} $gate -> letter]} {
      return "Weight table $letter"
    }
    if {[regexp {^(?:([xyz])_tap_copy|([yz])_copy_enable)$} $register -> tap enable]} {
      return "Tap copies $tap$enable"
    }
    if {[regexp {^u_([yz])_copy_gate$} $gate -> letter]} {
      return "Tap copies $letter"
    }
    return "Position and weight generator"
  }
  if {$lane && [lindex $path 1] eq "u_lane_conv"} {
    if {$register in {near_delay far_delay} || $gate eq "u_delay_gate"} {
      return "Lane $lane_number line delays"
    }
    if {[dict exists $lane_registers $register]} {
      set group [dict get $lane_registers $register]
    } else {
      set group [string range $gate 2 end-5]
    }
    if {[dict exists $lane_groups $group]} {
      return "Lane $lane_number $group group"
    }
    return ""
  }
  if {$lane && [lindex $path 1] eq "u_lane_comp"} {
    return "Lane $lane_number compositor"
  }
  if {[regexp {^g_(slice|accum)\[(\d+)\]$} $first -> kind channel]} {
    return "[dict get {slice Slice accum Accumulator} $kind] channel $channel"
  }
  if {[dict exists $top_units $first]} {
    return [dict get $top_units $first]
  }
  return ""
}

proc unit_key {unit} {
  global unit_order group_rank
  set rank 0
  foreach pattern $unit_order {
    set match [regexp -inline "^(?:$pattern)\$" $unit]
    if {[llength $match]} {
      set key [list $rank]
      foreach field [lrange $match 1 end] {
        if {[string is digit -strict $field]} {
          lappend key [scan $field %d]
        } elseif {[dict exists $group_rank $field]} {
          lappend key [dict get $group_rank $field]
        } else {
          lappend key 9
        }
      }
      return $key
    }
    incr rank
  }
  return [list $rank]
}

proc compare_keys {first second} {
  foreach one $first other $second {
    if {$one eq ""} {
      return [expr {$other eq "" ? 0 : -1}]
    }
    if {$other eq ""} {
      return 1
    }
    if {$one != $other} {
      return [expr {$one < $other ? -1 : 1}]
    }
  }
  return 0
}

# Power table

proc read_instances {path} {
  global header single row_cell row_values
  set loose {^\s*[+-]?([0-9](_?[0-9])*\.?|([0-9](_?[0-9])*)?\.[0-9](_?[0-9])*)([eE][+-]?[0-9](_?[0-9])*)?\s*$}
  if {[catch {open $path} handle]} {
    fail "cannot read the instance table: $handle"
  }
  gets $handle line
  set fields [split $line \t]
  if {$fields ne $header} {
    if {$line eq ""} {
      set fields [list ""]
    }
    fail "$path: unexpected header [quoted_list $fields]"
  }
  set names {}
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      fail "$path: line $number has [expr {max(1, [llength $fields])}] fields"
    }
    lassign $fields name cell internal switching leakage total

    # Read the values as decimal numbers
    # A plain scan would take a hexadecimal value's leading zero and stop there,
    # so the field must hold decimal characters only and scan must use all of it.
    if {[string trim $internal$switching$leakage$total 0123456789.eE+-] ne ""
        || [scan $internal %f%c internal extra] != 1 || [scan $switching %f%c switching extra] != 1
        || [scan $leakage %f%c leakage extra] != 1 || [scan $total %f%c total extra] != 1} {
      set values {}
      set infinite 0
      foreach field [lrange $fields 2 end] {
        if {[regexp -nocase {^\s*[+-]?(inf|infinity|nan)\s*$} $field]} {
          set infinite 1
          lappend values 0.0
        } elseif {[regexp $loose $field]} {
          lappend values [scan [string map {_ {}} $field] %f]
        } else {
          fail "$path: line $number: a value is not a number"
        }
      }
      if {$infinite} {
        fail "$path: line $number: a value is not finite"
      }
      lassign $values internal switching leakage total
    }
    if {abs($internal) == Inf || abs($switching) == Inf || abs($leakage) == Inf || abs($total) == Inf} {
      fail "$path: line $number: a value is not finite"
    }

    # Allow each value the rounding of the timer, which works in single precision
    if {abs($internal + $switching + $leakage - $total)
        > 4 * $single * (abs($internal) + abs($switching) + abs($leakage))} {
      fail "$path: line $number: the parts do not add up to the total"
    }
    if {[info exists row_cell($name)]} {
      fail "$path: line $number: instance $name appears twice"
    }
    set row_cell($name) $cell
    set row_values($name) [list $internal $switching $leakage $total]
    lappend names $name
  }
  close $handle
  if {![llength $names]} {
    fail "$path: no instances"
  }
  return $names
}

# Read the arguments
set usage "usage: power_units.tcl \[--table TABLE\] \[--clock CLOCK\] \[--liberty LIBERTY\] run netlist"
set table_path ""
set clocks {}
set liberty_folder {$FLOW_HOME/platforms/asap7/lib/NLDM}
if {[info exists env(FLOW_HOME)]} {
  set liberty_folder $env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set positional {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  if {[regexp {^--(table|clock|liberty)(=(.*))?$} $argument -> option equals value]} {
    if {$equals eq "" && [incr index] >= [llength $argv]} {
      puts stderr "$usage\npower_units.tcl: --$option needs a value"
      exit 2
    }
    if {$equals eq ""} {
      set value [lindex $argv $index]
    }
  } elseif {[string match -* $argument]} {
    puts stderr "$usage\npower_units.tcl: unknown option $argument"
    exit 2
  } else {
    lappend positional $argument
    continue
  }
  switch -- $option {
    table { set table_path $value }
    clock { lappend clocks $value }
    liberty { set liberty_folder $value }
  }
}
if {[llength $positional] != 2} {
  puts stderr "$usage\npower_units.tcl: give the run folder and the netlist"
  exit 2
}
lassign $positional run netlist
if {![llength $clocks]} {
  set clocks {clk hclk}
}

# Read the run's figures
# The figures stay as written in report.json, because each check allows half a
# unit of the figure's last printed digit.
if {[catch {
  set handle [open $run/report.json]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
} error]} {
  fail "cannot read the run's figures: $error"
}
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
    sequential_power_mw combinational_power_mw macro_power_mw} {
  if {[catch {dict get $figures $name} figure]
      || ![regexp {^-?(0|[1-9][0-9]*)(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $figure]} {
    fail "report.json has no figure $name"
  }
}

# Read the instance powers, the netlist and the cells' pins
progress "reading $run/power/instances.tsv"
set row_names [read_instances $run/power/instances.tsv]
progress "reading $netlist"
lassign [read_netlist $netlist] instance_names inputs outputs
progress "[llength $row_names] instances with power, [llength $instance_names] in the netlist"
set cell_names {}
foreach name $instance_names {
  dict set cell_names $instance_cell($name) 1
}
set power_only {}
foreach name $row_names {
  if {![info exists instance_cell($name)]} {
    lappend power_only $name
  }
}
set power_only [lsort $power_only]
set wanted $cell_names
foreach name $power_only {
  dict set wanted $row_cell($name) 1
}
read_liberty [liberty_paths $liberty_folder [dict keys $cell_names]] [dict keys $wanted]
set missing [lsort [lmap cell [dict keys $cell_names] {
  if {[info exists cell_pins($cell)]} continue
  set cell
}]]
if {[llength $missing]} {
  fail "no Liberty for [llength $missing] cells, such as [lindex $missing 0]"
}

# Match the instance table with the netlist
# The netlist leaves out the fill and tap cells that the table lists from the layout, so those
# pass if no Liberty models them and they carry no power.
set strangers {}
foreach name $power_only {
  if {[info exists cell_pins($row_cell($name))] || [lsearch -exact -real -not $row_values($name) 0.0] >= 0} {
    lappend strangers $name
  }
}
if {[llength $strangers]} {
  fail "[llength $strangers] instances of the power table are not in the netlist, such as [lindex $strangers 0]"
}
set unpowered [lsort [lmap name $instance_names {
  if {[info exists row_cell($name)]} continue
  set name
}]]
if {[llength $unpowered]} {
  fail "[llength $unpowered] netlist instances are not in the power table, such as [lindex $unpowered 0]"
}
foreach name $instance_names {
  if {$row_cell($name) ne $instance_cell($name)} {
    fail "$name is $instance_cell($name) in the netlist and $row_cell($name) in the power table"
  }
}
set physical {}
foreach name $power_only {
  dict incr physical $row_cell($name)
}
set left_out [lmap cell [lsort [dict keys $physical]] {string cat [dict get $physical $cell] " " $cell}]
progress "power table and netlist agree; without power and left out: [expr {[llength $left_out] ? [join $left_out {, }] : "nothing"}]"

# Connect the pins
foreach net $inputs {
  set driven($net) 1
}
foreach net $outputs {
  set loads($net) [list port]
}
foreach name $instance_names {
  set cell $instance_cell($name)
  set fanout($name) {}
  dict for {pin nets} $instance_pins($name) {
    if {![dict exists $cell_pins($cell) $pin]} {
      fail "$name: $cell has no pin $pin"
    }
    set direction [dict get $cell_pins($cell) $pin]
    foreach net $nets {
      if {$net eq ""} {
        continue
      }
      if {$direction in {output inout}} {
        if {[info exists driven($net)]} {
          fail "net $net has two drivers"
        }
        set driven($net) 1
        lappend fanout($name) $net
      }
      if {$direction in {input inout}} {
        lappend loads($net) [list $name $pin]
      }
    }
  }
}

proc loads_of {name} {
  global fanout loads
  set found {}
  foreach net $fanout($name) {
    if {[info exists loads($net)]} {
      lappend found {*}$loads($net)
    }
  }
  return $found
}

# Trace the clock network, noting the gate above each clock net
progress "tracing the clock network from [join $clocks {, }]"
foreach clock $clocks {
  if {$clock ni $inputs} {
    fail "clock port $clock is not an input of the netlist"
  }
  set gate_above($clock) ""
}

# Take the nets last in, first out
set depth 0
foreach clock $clocks {
  set stack([incr depth]) $clock
}
while {$depth} {
  set net $stack($depth)
  incr depth -1
  if {![info exists loads($net)]} {
    continue
  }
  foreach load $loads($net) {
    if {$load eq "port"} {
      continue
    }
    lassign $load name pin
    set cell $instance_cell($name)
    if {$cell_macro($cell) || ($cell_sequential($cell) && !$cell_gate($cell))
        || ($cell_gate($cell) && $pin ni $cell_clocks($cell))} {
      continue
    }
    set clock_cell($name) 1
    foreach output $fanout($name) {
      if {![info exists gate_above($output)]} {
        if {$cell_gate($cell)} {
          set gate_above($output) $name
        } else {
          set gate_above($output) $gate_above($net)
        }
        set stack([incr depth]) $output
      }
    }
  }
}

# Class the cells as the sign-off groups them
# Spare cells for metal-only ECOs (instances spare_*) form a unit and classes
# of their own.
set shares {}
foreach kind $kinds {
  set class_count($kind) 0
}
foreach name $instance_names {
  set cell $instance_cell($name)
  if {$cell_macro($cell)} {
    set class($name) macro
  } elseif {[string match spare_* $name]} {
    set class($name) [expr {$cell_sequential($cell) ? "spare flops" : "spare logic"}]
    dict set shares $name [dict create $spares 1.0]
  } elseif {[info exists clock_cell($name)]} {
    set class($name) [expr {$cell_gate($cell) ? "clock gates" : "clock buffers"}]
  } elseif {$cell_sequential($cell) && !$cell_gate($cell)} {
    set class($name) flops
  } else {
    set class($name) "other logic"
  }
  incr class_count($class($name))
}
progress [join [lmap kind $kinds {string cat $class_count($kind) " " $kind}] ", "]

# Name the unit of each register and check its clock
set unnamed {}
set wrong {}
foreach name $instance_names {
  if {$class($name) ni {flops macro}} {
    continue
  }
  set clock_nets {}
  set pins $instance_pins($name)
  foreach pin $cell_clocks($instance_cell($name)) {
    if {[dict exists $pins $pin]} {
      foreach net [dict get $pins $pin] {
        if {$net ne ""} {
          lappend clock_nets $net
        }
      }
    }
  }
  if {![llength $clock_nets] || [llength [lmap net $clock_nets {
      if {[info exists gate_above($net)]} continue
      set net
    }]]} {
    fail "the clock of $name does not come from the clock ports"
  }
  set unit [unit_by_name $name]
  if {$unit eq ""} {
    lassign [register_name $name] path register
    dict incr unnamed [lindex $path 0].$register
    set unit $other
  }
  dict set shares $name [dict create $unit 1.0]

  # Check the lane groups against their gates
  set gate $gate_above([lindex $clock_nets 0])
  if {[regexp {^Lane (\d+) (\w+) group$} $unit -> lane group]} {
    set expected "g_lane\\\[$lane\\\]\\.u_lane_conv\\.u_${group}_gate\\.u_icg"
  } elseif {[regexp {^Lane (\d+) line delays$} $unit -> lane]} {
    set expected "g_lane\\\[$lane\\\]\\.u_lane_conv\\.(u_line_gate|g_delay\\\[\\d+\\\]\\.u_delay_gate)\\.u_icg"
  } else {
    continue
  }
  if {![regexp "^(?:$expected)\$" $gate]} {
    if {$gate eq ""} {
      set gate "no gate"
    }
    lappend wrong "$name ($unit) is clocked through $gate"
  }
}
if {[llength $wrong]} {
  fail "[llength $wrong] lane registers are not clocked by their group's gate, such as [lindex $wrong 0]"
}
progress "every register is clocked from the ports, and every lane register through its group's gate"

# Share each clock gate by the registers below it, and each clock buffer by its sinks
proc sinks_below {name} {
  global below class shares other
  if {![info exists below($name)]} {
    set counts {}
    foreach load [loads_of $name] {
      if {$load eq "port"} {
        continue
      }
      set load [lindex $load 0]
      if {$class($load) eq "clock buffers"} {
        set part [sinks_below $load]
      } elseif {$class($load) eq "clock gates"} {
        set part [gate_shares $load]
      } elseif {[dict exists $shares $load]} {
        set part [dict get $shares $load]
      } else {
        set part [dict create $other 1.0]
      }
      dict for {unit count} $part {
        if {[dict exists $counts $unit]} {
          dict set counts $unit [expr {[dict get $counts $unit] + $count}]
        } else {
          dict set counts $unit [expr {0.0 + $count}]
        }
      }
    }
    set below($name) $counts
  }
  return $below($name)
}

proc fractions {counts fallback} {
  set total 0.0
  foreach count [dict values $counts] {
    set total [expr {$total + $count}]
  }
  if {$total == 0} {
    return [dict create $fallback 1.0]
  }
  return [dict map {unit count} $counts {expr {$count / $total}}]
}

proc gate_shares {name} {
  global shares other
  if {![dict exists $shares $name]} {
    set counts [sinks_below $name]
    set unit [unit_by_name $name]
    if {$unit eq ""} {
      set unit $other
    }
    dict set shares $name [fractions $counts $unit]
  }
  return [dict get $shares $name]
}

foreach name $instance_names {
  if {$class($name) eq "clock gates"} {
    gate_shares $name
  } elseif {$class($name) eq "clock buffers"} {
    dict set shares $name [fractions [sinks_below $name] $other]
  }
}

# Order the logic cells from the registers' inputs back
set logic [lmap name $instance_names {
  if {$class($name) ne "other logic"} continue
  set name
}]
progress "tracing [llength $logic] logic cells forward"
foreach name $logic {
  set pending($name) 0
}
foreach name $logic {
  set next {}
  foreach load [loads_of $name] {
    if {$load ne "port" && $class([lindex $load 0]) eq "other logic"} {
      dict set next [lindex $load 0] 1
    }
  }
  set following($name) [dict keys $next]
  foreach load $following($name) {
    incr pending($load)
  }
}
set depth 0
foreach name $logic {
  if {!$pending($name)} {
    set stack([incr depth]) $name
  }
}
set order {}
while {$depth} {
  set name $stack($depth)
  incr depth -1
  lappend order $name
  foreach load $following($name) {
    if {[incr pending($load) -1] == 0} {
      set stack([incr depth]) $load
    }
  }
}
if {[llength $order] != [llength $logic]} {
  foreach name $logic {
    if {$pending($name)} {
      break
    }
  }
  fail "combinational loop through [expr {[llength $logic] - [llength $order]}] cells, such as $name"
}

# Collect the units each logic cell reaches, as a bit mask
set bits {}
dict for {name share} $shares {
  foreach unit [dict keys $share] {
    if {![dict exists $bits $unit]} {
      dict set bits $unit [expr {1 << [dict size $bits]}]
    }
  }
}
set port_bit [expr {1 << [dict size $bits]}]
foreach name [lreverse $order] {
  set mask 0
  foreach load [loads_of $name] {
    if {$load eq "port"} {
      set mask [expr {$mask | $port_bit}]
    } elseif {$class([lindex $load 0]) eq "other logic"} {
      set mask [expr {$mask | $reached([lindex $load 0])}]
    } else {
      foreach unit [dict keys [dict get $shares [lindex $load 0]]] {
        set mask [expr {$mask | [dict get $bits $unit]}]
      }
    }
  }
  set reached($name) $mask
}
set unloaded {}
set port_only 0
foreach name $logic {
  set mask $reached($name)
  if {![info exists units_of($mask)]} {
    set units_of($mask) {}
    dict for {unit bit} $bits {
      if {$mask & $bit} {
        lappend units_of($mask) $unit
      }
    }
  }
  set units $units_of($mask)
  if {[llength $units]} {
    set fraction [expr {1.0 / [llength $units]}]
    dict set shares $name [dict create {*}[concat {*}[lmap unit $units {list $unit $fraction}]]]
  } elseif {$reached($name)} {
    dict set shares $name [dict create $ports 1.0]
    incr port_only
  } else {
    dict set shares $name [dict create $other 1.0]
    lappend unloaded $name
  }
}
progress "$port_only logic cells reach only output ports, [llength $unloaded] reach nothing[expr {[llength $unloaded] ?
  " ([join [lrange $unloaded 0 3] {, }] ...)" : ""}]"

# Sum by unit and class
set columns [concat {registers cells} $kinds $parts]
foreach kind $kinds {
  foreach index {0 1 2 3} {
    set class_sum($kind,$index) 0.0
    set class_error($kind,$index) 0.0
  }
}
set units {}
foreach name $instance_names {
  set kind $class($name)
  set values [lmap value $row_values($name) {expr {$value * 1e3}}]
  foreach index {0 1 2 3} raw $row_values($name) value $values {
    set class_sum($kind,$index) [expr {$class_sum($kind,$index) + $value}]
    set class_error($kind,$index) [expr {$class_error($kind,$index) + $single * abs($raw) * 1e3}]
  }
  dict for {unit fraction} [dict get $shares $name] {
    if {![info exists entry($unit,cells)]} {
      lappend units $unit
      foreach column $columns {
        set entry($unit,$column) 0.0
      }
    }
    set entry($unit,$kind) [expr {$entry($unit,$kind) + [lindex $values 3] * $fraction}]
    if {$kind ne "macro"} {
      set entry($unit,registers) [expr {$entry($unit,registers) + ($kind eq "flops")}]
      set entry($unit,cells) [expr {$entry($unit,cells) + $fraction}]
      foreach part $parts value $values {
        set entry($unit,$part) [expr {$entry($unit,$part) + $value * $fraction}]
      }
    }
  }
}
set instance_total 0.0
foreach name $row_names {
  set instance_total [expr {$instance_total + [lindex $row_values($name) 3] * 1e3}]
}
set estimate [expr {[scan [dict get $figures power_mw] %f] - $instance_total}]

# Print the unit table
puts ""
puts "Power by unit (mW). Registers go by name, clock gates by the registers they clock and clock buffers"
puts "by their sinks (registers, clock gates and SRAMs). A logic cell is split evenly among the units whose"
puts "register, clock gate or SRAM inputs it reaches through logic, or goes to the output ports if it"
puts "reaches only those. Standard cells are in the first columns, SRAM macros in the last."
set shown [concat {registers cells} $classes_shown $parts macro]
set lines [list {Unit Registers Cells {Clock buffers} {Clock gates} Flops {Other logic} Internal Switching Leakage
  Total {SRAM macros}}]
foreach column $shown {
  set sum($column) 0.0
  foreach unit $units {
    set sum($column) [expr {$sum($column) + $entry($unit,$column)}]
  }
  set entry(All\ units,$column) $sum($column)
}
set keyed [lmap unit $units {list [unit_key $unit] $unit}]
foreach unit [concat [lmap pair [lsort -command compare_keys -index 0 $keyed] {lindex $pair 1}] [list "All units"]] {
  set line [list $unit [format %.0f $entry($unit,registers)] [format %.1f $entry($unit,cells)]]
  foreach column [lrange $shown 2 end] {
    lappend line [format %.4f $entry($unit,$column)]
  }
  lappend lines $line
}
lappend lines [concat [list "SRAM static estimate"] [lrepeat 10 ""] [list [format %.4f $estimate]]]
set widths {}
for {set index 0} {$index < [llength [lindex $lines 0]]} {incr index} {
  lappend widths [tcl::mathfunc::max {*}[lmap line $lines {string length [lindex $line $index]}]]
}
foreach line $lines {
  set fields [list [format %-*s [lindex $widths 0] [lindex $line 0]]]
  foreach field [lrange $line 1 end] width [lrange $widths 1 end] {
    lappend fields [format %*s $width $field]
  }
  puts [join $fields "  "]
}

# Print the classes
puts ""
puts "Power by cell class (mW)"
foreach kind $kinds {
  set label [expr {$kind eq "macro" ? "SRAM macros" : [string totitle $kind]}]
  puts [format "%-14s%7d cells  internal %8.4f  switching %8.4f  leakage %7.4f  total %8.4f" $label \
    $class_count($kind) $class_sum($kind,0) $class_sum($kind,1) $class_sum($kind,2) $class_sum($kind,3)]
}

# Check the rows and the classes against the run
puts ""
set failures {}
set rows_total [expr {$sum(total) + $sum(macro)}]
puts [format "check: all rows %.6f mW, instance table %.6f mW, difference %+.1e" $rows_total $instance_total \
  [expr {$rows_total - $instance_total}]]
if {abs($rows_total - $instance_total) > 1e-9 * max(1.0, $instance_total)} {
  lappend failures "the rows do not add up to the instance table"
}

# Print a figure as report.json gives it, with its last digit's exponent
# A figure with a point or an exponent is printed as Python's Decimal prints it,
# in scientific notation if its exponent is positive or it has six zeros after the point.
proc figure_text {literal} {
  regexp {^(-?)([0-9]+)(?:\.([0-9]*))?(?:[eE]([-+]?[0-9]+))?$} $literal -> sign whole fraction power
  set digits [string trimleft $whole$fraction 0]
  if {$digits eq ""} {
    set digits 0
  }
  if {$fraction eq "" && $power eq ""} {
    if {$digits eq "0"} {
      set sign ""
    }
    return [list $sign$digits 0]
  }
  set exponent [expr {($power eq "" ? 0 : [scan $power %d]) - [string length $fraction]}]
  set left [expr {$exponent + [string length $digits]}]
  set point [expr {$exponent <= 0 && $left > -6 ? $left : 1}]
  if {$point <= 0} {
    set text 0.[string repeat 0 [expr {-$point}]]$digits
  } elseif {$point >= [string length $digits]} {
    set text $digits[string repeat 0 [expr {$point - [string length $digits]}]]
  } else {
    set text [string range $digits 0 $point-1].[string range $digits $point end]
  }
  if {$left != $point} {
    append text [format E%+d [expr {$left - $point}]]
  }
  return [list $sign$text $exponent]
}

proc compare {label kinds index figure_name {extra 0.0}} {
  global class_sum class_error figures failures
  set value 0.0
  set allowed 0.0
  foreach kind $kinds {
    set value [expr {$value + $class_sum($kind,$index)}]
    set allowed [expr {$allowed + $class_error($kind,$index)}]
  }
  set value [expr {$value + $extra}]
  set literal [dict get $figures $figure_name]
  lassign [figure_text $literal] figure exponent
  set allowed [expr {$allowed + 0.5 * 10.0 ** $exponent}]
  set difference [expr {$value - [scan $literal %f]}]
  set verdict [expr {abs($difference) <= $allowed ? "ok" : "MISMATCH"}]
  puts [format "check: %s %.6f mW, %s %s, difference %+.1e (allowed %.1e) %s" $label $value $figure_name $figure \
    $difference $allowed $verdict]
  if {$verdict ne "ok"} {
    lappend failures "$label against $figure_name"
  }
}

compare "clock buffers and clock gates" {{clock buffers} {clock gates}} 3 clock_power_mw
compare "flops and spare flops" {flops {spare flops}} 3 sequential_power_mw
compare "other logic and spare logic" {{other logic} {spare logic}} 3 combinational_power_mw
compare "SRAM macros and static estimate" {macro} 3 macro_power_mw $estimate
foreach part [lrange $parts 0 2] index {0 1 2} {
  compare "all $part" $kinds $index ${part}_power_mw
}
if {[dict size $unnamed]} {
  puts "registers without a unit: [join [lmap key [lsort [dict keys $unnamed]] {
    string cat $key " (" [dict get $unnamed $key] ")"
  }] {, }]"
}

# Write the table
if {$table_path ne ""} {
  if {[catch {
    set handle [open $table_path w]
    foreach line $lines {
      puts $handle [join $line \t]
    }
    close $handle
  } error]} {
    fail "cannot write $table_path: $error"
  }
  progress "wrote $table_path"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "POWER UNITS PASS"
