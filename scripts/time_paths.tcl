# Chosen paths in the timer that runs this script

source [file dirname [info script]]/handoff/common.tcl
set_thread_count 4

proc fail {message} {
  puts "Paths: $message"
  puts "FAIL"
  exit 1
}

foreach name {PATHS_CORNER PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_LIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Read the corner's libraries, the layout and the wires
read_corner_libraries $::env(PATHS_CORNER)
foreach lef [kit_lefs] {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# Constrain as sign-off does
# The budgets follow the built tree, and the wires are read again after the
# constraints, whose loads would otherwise be missed.
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

# Apply the timer's own settings, if any
if {[info exists ::env(PATHS_SETUP)] && $::env(PATHS_SETUP) ne ""} {
  source $::env(PATHS_SETUP)
}

# Report each path, from a port or through a start pin
set channel [open $::env(PATHS_LIST)]
set count 0
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line from to
  if {[get_ports -quiet $from] ne ""} {
    set start [list -from $from]
  } elseif {[get_pins -quiet $from] ne ""} {
    set start [list -through $from]
  } else {
    fail "no port or pin $from"
  }
  puts "Paths: $from to $to"
  report_checks -path_delay max {*}$start -to $to -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
  incr count
}
close $channel
if {$count == 0} {
  fail "no path in $::env(PATHS_LIST)"
}
puts "Paths: $count reported"
