# Worst setup paths by stage

set project $::env(CHECK_PROJECT)
set design $::env(CHECK_DESIGN)
set spef $::env(CHECK_SPEF)
set count 50
if {[info exists ::env(PATH_COUNT)]} {
  set count $::env(PATH_COUNT)
}
# PATH_SLACK_MAX (ps) lists every endpoint at or below that slack, up to PATH_COUNT
set slack_max ""
if {[info exists ::env(PATH_SLACK_MAX)]} {
  set slack_max $::env(PATH_SLACK_MAX)
}

proc fail {message} {
  puts "Paths: $message"
  puts "FAIL"
  exit 1
}

# Read the design and the slow corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavor {LVT SLVT RVT} {
  foreach pattern [list AO_${flavor}_SS_nldm_*.lib.gz INVBUF_${flavor}_SS_nldm_*.lib.gz \
    OA_${flavor}_SS_nldm_*.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_*.lib] {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$pattern]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
source $platform/liberty_suppressions.tcl
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef] {
    read_lef $lef
  }
  read_def $design
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc
  set_case_analysis 0 [get_ports scan_en]
  read_spef $spef
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot read the inputs: $message"
}
puts "Paths: $design with $spef at SS"

# Name a register's stage from its name
# A register NAME_sN holds stage N, so the paths into it are the logic of stage N.
proc stage_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {_s([0-9]+)(\[[0-9]+\])*(\$[^/]*)?/[A-Z]+$} $name -> stage]} {
    return $stage
  }
  if {[regexp {u_ram/} $name]} {
    return mem
  }
  return other
}
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^g_[a-z]+\[[0-9]+\]\.u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# The capture clock's early arrival at a register's clock pin, from its rising
# edge at time 0
proc clock_latency {pin which} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [set $which]
  }
  return ""
}
set period [get_property [get_clocks clk] period]

# Split each path into launch latency, cell and wire delay and depth
if {$slack_max ne ""} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max]
} else {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
}
if {[llength $paths] == 0 && $slack_max eq ""} {
  fail "no constrained path"
}
set paths [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
puts "Paths: [llength $paths] endpoints listed[expr {$slack_max ne "" ? " at or below $slack_max ps of slack" : ""}], clk period $period ps"
puts "Launch and capture are the clock arrivals at the start and end registers (late and early, before the pessimism removal),"
puts "Data the arrival at the end less the launch (clock to output included), Cells and Wires its parts from the output on"
puts [format "%8s %7s %7s %7s %7s %7s %5s %-24s %-24s  %s" Slack Launch Capture Data Cells Wires Depth From To "Start -> end"]
set classes {}
set worst {}
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set depth 0
  set previous ""
  set first_arrival ""
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$first_arrival eq ""} {
      set first_arrival $arrival
    }
    if {$previous ne ""} {
      set delta [expr {$arrival - [lindex $previous 0]}]
      set same_cell [expr {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects [lindex $previous 1]]]}]
      if {$same_cell} {
        set cells [expr {$cells + $delta}]
        incr depth
      } else {
        set wires [expr {$wires + $delta}]
      }
    }
    set previous [list $arrival $pin]
  }
  set launch_latency $first_arrival
  set data [expr {[lindex $previous 0] - $first_arrival}]
  set clock_pin ""
  if {![catch {get_property $path endpoint_clock_pin} pin] && $pin ne "NULL" && $pin ne ""} {
    set clock_pin $pin
  }
  set from "[unit_of $start]:[stage_of $start]"
  set to "[unit_of $end]:[stage_of $end]"
  lappend rows [list $slack $launch_latency $clock_pin $data $cells $wires $depth $from $to [get_full_name $start] [get_full_name $end] \
    [lindex $previous 0] $start]
}

# Print each path with its capture clock arrival, which a fresh timer query
# finds once the path objects are no longer needed
foreach row $rows {
  lassign $row slack first_arrival clock_pin data cells wires depth from to start end end_arrival start_pin
  # A register start: the launch is its clock pin's late arrival, and the data
  # delay runs from there, clock to output included. A port start: the launch
  # is its input delay.
  set launch_latency $first_arrival
  set launch_clock_pin ""
  if {[get_property $start_pin direction] eq "output"} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        set launch_clock_pin $pin
      }
    }
  }
  if {$launch_clock_pin ne ""} {
    set latency [clock_latency $launch_clock_pin late]
    if {$latency ne ""} {
      set launch_latency $latency
      set data [expr {$end_arrival - $latency}]
    }
  }
  set capture ""
  if {$clock_pin ne ""} {
    set capture [clock_latency $clock_pin early]
  }
  if {$capture eq ""} {
    set capture_text "-"
  } else {
    set capture_text [format %.1f $capture]
  }
  set class "$from -> $to"
  dict lappend classes $class $slack
  set line [format "%8.1f %7.1f %7s %7.1f %7.1f %7.1f %5d %-24s %-24s  %s -> %s" $slack $launch_latency $capture_text $data \
    $cells $wires $depth $from $to $start $end]
  if {![dict exists $worst $class]} {
    dict set worst $class $line
  }
  puts $line
}

# Group the paths by the stages they join
puts ""
puts "Paths by class (launching unit:stage -> capturing unit:stage)"
dict for {class slacks} $classes {
  set slacks [lsort -real $slacks]
  set total [tcl::mathop::+ {*}$slacks]
  puts [format "  %4d paths, worst %7.1f ps, total %9.1f ps  %s" [llength $slacks] [lindex $slacks 0] $total $class]
}
puts ""
puts "Worst path of each class"
puts [format "%8s %7s %7s %7s %7s %7s %5s %-24s %-24s  %s" Slack Launch Capture Data Cells Wires Depth From To "Start -> end"]
dict for {class row} $worst {
  puts $row
}
