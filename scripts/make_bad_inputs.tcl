# Faulty inputs for the project checks

set kind $::env(BAD_KIND)
set output $::env(BAD_OUTPUT)
file mkdir [file dirname $output]

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Find the brace that closes the Liberty group opened at an index
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" {
        incr depth
      }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "the group at character $start is not closed"
}

# Read the placed design for the layout faults
proc read_design {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef] {
    read_lef $lef
  }
  read_def $::env(BAD_DESIGN)
  return [ord::get_db_block]
}

switch -- $kind {
  fanout {
    # Hang 30 more loads on one scan flop's output
    set block [read_design]
    set register ""
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]] && [string match *x_sum_s4* [$inst getName]]} {
        set register $inst
        break
      }
    }
    set net [[$register findITerm QN] getNet]
    set moved 0
    foreach inst [$block getInsts] {
      if {$moved == 30} {
        break
      }
      if {[regexp {^AND2x2} [[$inst getMaster] getName]]} {
        set pin [$inst findITerm A]
        $pin disconnect
        $pin connect $net
        incr moved
      }
    }
    puts "Bad input: [$register getName] drives $moved more loads"
    write_def $output
  }
  stages {
    # Move one lane's x sum registers to the far corner of the die
    set block [read_design]
    set die [$block getDieArea]
    set moved 0
    foreach inst [$block getInsts] {
      if {[string match {g_lane?0?.u_lane_conv.x_sum_s4*} [string map {\\ {}} [$inst getName]]]} {
        $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMin] + 2160}]
        incr moved
      }
    }
    puts "Bad input: $moved x sum registers of lane 0 moved to the south-east corner"
    write_def $output
  }
  vt {
    # Swap every LVT cell for its SLVT twin
    set text [read_text $::env(BAD_DESIGN)]
    set count [regsub -all {(\s[A-Za-z0-9]+_ASAP7_75t_)L(\s)} $text {\1SL\2} text]
    puts "Bad input: $count LVT cells swapped for SLVT"
    write_text $output $text
  }
  scan_enable {
    # Tie one scan flop's SE pin low, so that it loads D while the chain shifts
    set text [read_text $::env(BAD_NETLIST)]
    regexp {TIELOx1_ASAP7_75t_[A-Z]+\s+\S+\s+\(\.L\(([^)]+)\)\)} $text -> tie
    regexp -indices {SDFHx[0-9]_ASAP7_75t_[A-Z]+ [^;]*\.SE\(([^)]+)\)} $text -> range
    set text [string replace $text [lindex $range 0] [lindex $range 1] $tie]
    puts "Bad input: the first scan flop's SE pin tied to $tie"
    write_text $output $text
  }
  scan_cut {
    # Cut one chain by tying a scan flop's SI pin low
    set text [read_text $::env(BAD_NETLIST)]
    regexp {TIELOx1_ASAP7_75t_[A-Z]+\s+\S+\s+\(\.L\(([^)]+)\)\)} $text -> tie
    regexp -indices {SDFHx[0-9]_ASAP7_75t_[A-Z]+ [^;]*\.SI\(([^)]+)\)} $text -> range
    set text [string replace $text [lindex $range 0] [lindex $range 1] $tie]
    puts "Bad input: the first scan flop's SI pin tied to $tie"
    write_text $output $text
  }
  keepout_margin {
    # Draw one VDD shape on M5 in the east margin strip of the keep-out
    set block [read_design]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    set x [expr {[$die xMax] - 2 * $dbu}]
    set y [expr {[$die yMax] - 20 * $dbu}]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x $y [expr {$x + $dbu}] [expr {$y + 5 * $dbu}] STRIPE
    puts "Bad input: one M5 VDD shape at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) in the keep-out's east margin"
    write_def $output
  }
  handoff_keepout {
    # Put an M3 obstruction of the abstract into the keep-out
    set text [read_text $::env(BAD_VIEW)]
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
    set rect [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$width - 10}] [expr {$height - 10}] \
      [expr {$width - 5}] [expr {$height - 5}]]
    regexp -indices -start [string first "  OBS" $text] {\n\s*LAYER M3 ;} $text range
    set text [string replace $text [lindex $range 1] [lindex $range 1] ";\n      $rect"]
    puts "Bad input: $rect on M3 in the abstract"
    write_text $output $text
  }
  handoff_liberty {
    # Cut a timing model off halfway
    set text [read_text $::env(BAD_VIEW)]
    write_text $output [string range $text 0 [expr {[string length $text] / 2}]]
    puts "Bad input: the model cut off after [expr {[string length $text] / 2}] characters"
  }
  handoff_model_arc {
    # Add 40 ps to every value of the setup arc of ahb_hsel
    set text [read_text $::env(BAD_VIEW)]
    set pin [string first {pin("ahb_hsel")} $text]
    if {$pin < 0} {
      puts "Bad input: no pin ahb_hsel in $::env(BAD_VIEW)"
      exit 1
    }
    set pin_first [string first "\{" $text $pin]
    set pin_last [group_end $text $pin_first]
    set group [string range $text $pin_first $pin_last]
    set number {([",])(-?[0-9]+(?:\.[0-9]+)?)(?=[,"])}
    set changed 0
    set at 0
    while {[set at [string first "timing()" $group $at]] >= 0} {
      set first [string first "\{" $group $at]
      set last [group_end $group $first]
      set arc [string range $group $first $last]
      if {[string match "*timing_type : setup_rising;*" $arc]} {
        incr changed [regexp -all $number $arc]
        set arc [subst -nobackslashes -novariables [regsub -all $number $arc {\1[format %.2f [expr {\2 + 40.0}]]}]]
        set group [string replace $group $first $last $arc]
      }
      set at [expr {$first + [string length $arc]}]
    }
    if {$changed == 0} {
      puts "Bad input: ahb_hsel has no setup arc"
      exit 1
    }
    puts "Bad input: 40 ps added to $changed values of the setup arc of ahb_hsel"
    write_text $output [string replace $text $pin_first $pin_last $group]
  }
  handoff_no_period {
    # Drop every minimum_period arc from a timing model
    set text [read_text $::env(BAD_VIEW)]
    set dropped 0
    while {[set at [string first "timing_type : minimum_period;" $text]] >= 0} {
      set start [string last "timing()" $text $at]
      set start [expr {[string last \n $text $start] + 1}]
      set text [string replace $text $start [expr {[group_end $text [string first "\{" $text $start]] + 1}]]
      incr dropped
    }
    puts "Bad input: $dropped minimum_period arcs dropped"
    write_text $output $text
  }
  handoff_netlist {
    # Drop the first cell instance from the netlist
    set text [read_text $::env(BAD_VIEW)]
    regexp -indices {\n [A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ [^;]*;} $text range
    puts "Bad input: dropped [string trim [string range $text {*}$range]]"
    write_text $output [string replace $text {*}$range]
  }
  handoff_spef {
    # Rename the first name of the SPEF's name map to one the netlist lacks
    set text [read_text $::env(BAD_VIEW)]
    if {![regexp -indices {\*NAME_MAP\s+\*[0-9]+ (\S+)} $text -> range]} {
      puts "Bad input: no name map in $::env(BAD_VIEW)"
      exit 1
    }
    puts "Bad input: net [string range $text {*}$range] renamed no_such_net"
    write_text $output [string replace $text {*}$range no_such_net]
  }
  handoff_sdc {
    # Load a port that the block does not have
    set text [read_text $::env(BAD_VIEW)]
    append text "\nset_load 1.0 \[get_ports no_such_port\]\n"
    puts "Bad input: a load on the missing port no_such_port"
    write_text $output $text
  }
  default {
    puts "Bad input: unknown kind $kind"
    exit 1
  }
}
exit 0
