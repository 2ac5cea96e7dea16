# Decap capacitance and leakage

# The kit's Liberty and LEF carry no figures for the decap cells, so each master's
# transistors are taken from the kit's netlist and simulated in ngspice at TT,
# 0.7 V and 25 C: the AC current at 1 GHz gives the capacitance, the operating
# point the leakage. The counts come from a DEF.
set pdk /opt/pdk/asap7
if {[info exists ::env(PDK_ROOT)]} {
  set pdk $::env(PDK_ROOT)/asap7
}
set def_file build/saltpan_vrc/final.def
set work build/decap_figures
foreach {option value} $argv {
  switch -- $option {
    -def  { set def_file $value }
    -work { set work $value }
    default {
      puts "decaps: unknown option $option"
      exit 1
    }
  }
}
file mkdir $work

# Count the decaps in the DEF
set counts {}
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*-\s+\S+\s+(DECAP\S+)\s} $line -> master]} {
    dict incr counts $master
  }
}
close $handle
if {[dict size $counts] == 0} {
  puts "decaps: no decap cell in $def_file"
  puts "FAIL"
  exit 1
}
puts "decaps: [dict size $counts] masters in $def_file"

# Read each master's transistors from the kit's netlist
proc subcircuit {netlist master} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set lines {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase "^\\.SUBCKT\\s+$master\\s" $line]} {
      set inside 1
    }
    if {$inside} {
      lappend lines $line
      if {[regexp -nocase {^\.ENDS} $line]} {
        break
      }
    }
  }
  return $lines
}

# Simulate one master
# The OSDI model needs device names that start with N.
proc simulate {pdk work master} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  set lines [subcircuit $pdk/netlist/asap7sc7p5t_28_$flavour.cdl $master]
  if {[llength $lines] == 0} {
    return -code error "$master is not in the kit's netlist"
  }
  set deck [file join $work $master.sp]
  set handle [open $deck w]
  puts $handle "* $master at TT, written by scripts/decap_figures.tcl"
  puts $handle ".include $pdk/models/ngspice/7nm_TT.pm"
  foreach line $lines {
    regsub {^M} $line {N} line
    regsub -all {\s[wW]=\S+} $line {} line
    puts $handle $line
  }
  puts $handle ".temp 25"
  puts $handle "Vsupply vdd 0 dc 0.7 ac 1"
  puts $handle "Xdecap vdd 0 $master"
  puts $handle ".control"
  puts $handle "op"
  puts $handle "print -i(Vsupply)"
  puts $handle "ac lin 1 1e9 1e9"
  puts $handle "let capacitance = imag(-i(Vsupply)) / (2 * 3.14159265 * 1e9)"
  puts $handle "print capacitance"
  puts $handle ".endc"
  puts $handle ".end"
  close $handle
  set init [open [file join $work .spiceinit] w]
  puts $init "osdi $pdk/models/osdi/bsimcmg.osdi"
  close $init
  set output [exec sh -c "cd [file normalize $work] && ngspice -b [file tail $deck] 2>&1"]
  if {![regexp {i\(vsupply\)\s*=\s*(\S+)} $output -> current] || \
      ![regexp {capacitance\s*=\s*(\S+)} $output -> capacitance]} {
    return -code error "ngspice gave no figures for $master"
  }
  return [list $capacitance [expr {$current * 0.7}]]
}

# Add up the figures
set total_count 0
set total_capacitance 0.0
set total_leakage 0.0
puts [format "decaps: %-22s %7s %10s %12s %12s %12s" master count "fF each" "pW each" "pF total" "nW total"]
foreach master [lsort [dict keys $counts]] {
  lassign [simulate $pdk $work $master] capacitance leakage
  set count [dict get $counts $master]
  incr total_count $count
  set total_capacitance [expr {$total_capacitance + $count * $capacitance}]
  set total_leakage [expr {$total_leakage + $count * $leakage}]
  puts [format "decaps: %-22s %7d %10.3f %12.2f %12.3f %12.3f" $master $count [expr {$capacitance * 1e15}] \
    [expr {$leakage * 1e12}] [expr {$count * $capacitance * 1e12}] [expr {$count * $leakage * 1e9}]]
}
puts [format "decaps: %d cells, %.1f pF, %.2f nW leakage at TT" $total_count [expr {$total_capacitance * 1e12}] \
  [expr {$total_leakage * 1e9}]]
