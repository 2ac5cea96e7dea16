# Scan shift check on a netlist

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set netlist [file join $root build saltpan_vrc results asap7 saltpan_vrc base 3_place.v]
set work [file join $root build checks scan]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set chains 16
set margin 64
set seed 1

# Read the arguments
foreach {option value} $argv {
  switch -- $option {
    -netlist { set netlist [file normalize $value] }
    -work    { set work [file normalize $value] }
    -margin  { set margin $value }
    -seed    { set seed $value }
    default  {
      puts "scan: unknown option $option"
      puts "SCAN FAIL"
      exit 1
    }
  }
}

proc fail {message} {
  puts "scan: $message"
  puts "SCAN FAIL"
  exit 1
}

set started [clock seconds]
file mkdir $work
if {![file exists $netlist]} {
  fail "no netlist at $netlist"
}

# Parse the netlist into instances and net loads
puts "scan: reading $netlist"
set handle [open $netlist]
set text [read $handle]
close $handle
set masters {}
set loads {}
set outputs {}
set scan_flops {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output wire inout}} {
    continue
  }
  dict incr masters $master
  if {![regexp {^(SDF|BUF|HB|INV|CKINV)} $master]} {
    continue
  }
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
    if {$pin in {SI A}} {
      dict lappend loads $net [list $name $master $pin]
    } elseif {$pin in {QN Y}} {
      dict set outputs $name $net
    }
  }
  if {[regexp {^SDF} $master]} {
    dict set scan_flops $name 0
  }
}
puts "scan: [dict size $masters] cell kinds, [dict size $scan_flops] scan flops"
if {[dict size $scan_flops] == 0} {
  fail "the netlist has no scan flop"
}

# Find the scan inputs and ports that a net reaches through buffers and inverters
proc scan_sinks {net} {
  global loads outputs
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverts
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[([0-9]+)\]$} $net -> index]} {
      lappend found [list port $index $inverts]
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load name master pin
      if {$pin eq "SI"} {
        lappend found [list flop $name $inverts]
      } elseif {[dict exists $outputs $name]} {
        set flip [regexp {^(INV|CKINV)} $master]
        lappend pending [list [dict get $outputs $name] [expr {$inverts ^ $flip}]]
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
# Every flop inverts, since the kit's scan flop has only QN; inverters on the way
# flip the parity once more.
set lengths {}
set parities {}
for {set k 0} {$k < $chains} {incr k} {
  set net "scan_in\[$k\]"
  set length 0
  set parity 0
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $k forks or stops after $length flops ([llength $sinks] scan sinks)"
    }
    lassign [lindex $sinks 0] kind target inverts
    set parity [expr {$parity ^ $inverts}]
    if {$kind eq "port"} {
      if {$target != $k} {
        fail "chain $k ends at scan_out\[$target\]"
      }
      break
    }
    if {[dict get $scan_flops $target] != 0} {
      fail "chain $k meets $target a second time"
    }
    dict set scan_flops $target [expr {$k + 1}]
    incr length
    set parity [expr {$parity ^ 1}]
    if {![dict exists $outputs $target]} {
      fail "chain $k stops at $target, whose QN is open"
    }
    set net [dict get $outputs $target]
  }
  lappend lengths $length
  lappend parities $parity
  puts [format "scan: chain %2d traced, %d flops, %s" $k $length [expr {$parity ? "inverting" : "non-inverting"}]]
}

# Check that the chains hold every scan flop and are balanced
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
  fail "$unchained scan flops are in no chain"
}
set sorted [lsort -integer $lengths]
if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
  fail "chains are unbalanced, [lindex $sorted 0] to [lindex $sorted end] flops"
}
puts "scan: [dict size $scan_flops] flops in $chains chains of [lindex $sorted 0] to [lindex $sorted end], balanced within one flop"

# Write the chain table for the harness
set handle [open [file join $work chains.svh] w]
puts $handle "localparam int CHAINS = $chains;"
puts $handle "localparam int MARGIN = $margin;"
puts $handle "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join [lmap parity $parities {expr {$parity ? "1'b1" : "1'b0"}}] {, }]};"
close $handle

# Collect the hand-written models
set models [list [file join $root tests models asap7_cells.v] \
  [file join $root tests models asap7_scan_cells.v] \
  [file join $root tests models fakeram_256x128.v]]
set modeled {}
foreach model $models {
  set handle [open $model]
  foreach {-> module} [regexp -all -inline -line {^\s*module\s+(\S+)} [read $handle]] {
    dict set modeled $module 1
  }
  close $handle
}

# Generate the other cells from the Liberty functions
# Only combinational cells come from here; a flop, latch or clock gate without a
# hand-written model stops the check.
set needed {}
foreach master [dict keys $masters] {
  if {![dict exists $modeled $master] && $master ne "saltpan_vrc"} {
    lappend needed $master
  }
}
set library_files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_*.lib*]
if {[llength $library_files] == 0} {
  fail "no Liberty files under $platform/lib/NLDM"
}

# Write one cell as continuous assignments
proc write_cell {handle cell pins sequential} {
  global needed generated
  if {$cell eq "" || [lsearch -exact $needed $cell] < 0 || [dict exists $generated $cell]} {
    return
  }
  if {$sequential} {
    return
  }
  set ports [dict keys $pins]
  puts $handle ""
  puts $handle "module $cell ([join $ports {, }]);"
  dict for {pin attributes} $pins {
    lassign $attributes direction function
    puts $handle "  $direction $pin;"
  }
  dict for {pin attributes} $pins {
    lassign $attributes direction function
    if {$direction ne "output"} {
      continue
    }
    if {$function eq ""} {
      return -code error "$cell has no function for $pin"
    }
    set expression [string map {! ~ * & + |} $function]
    puts $handle "  assign $pin = $expression;"
  }
  puts $handle "endmodule"
  dict set generated $cell 1
}

set generated {}
set handle [open [file join $work cells.v] w]
puts $handle "// Combinational cells from the kit's Liberty functions"
foreach library $library_files {
  if {[file extension $library] eq ".gz"} {
    set input [open "|gzip -dc $library"]
  } else {
    set input [open $library]
  }
  set cell ""
  set pin ""
  set pins {}
  set sequential 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      write_cell $handle $cell $pins $sequential
      set cell $name
      set pin ""
      set pins {}
      set sequential 0
    } elseif {[regexp {^\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]} $line]} {
      set sequential 1
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set pins $pin [list "" ""]
    } elseif {[regexp {^\s*pg_pin\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(input|output)"?} $line -> direction]} {
      dict set pins $pin [list $direction [lindex [dict get $pins $pin] 1]]
    } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      dict set pins $pin [list [lindex [dict get $pins $pin] 0] $function]
    }
  }
  write_cell $handle $cell $pins $sequential
  close $input
}
close $handle
set unmodeled {}
foreach master $needed {
  if {![dict exists $generated $master]} {
    lappend unmodeled $master
  }
}
if {[llength $unmodeled] > 0} {
  fail "no model for [lsort $unmodeled]"
}
puts "scan: [dict size $generated] cell models generated from Liberty, [llength $models] model files written by hand"

# Build the harness
set object [file join $work obj]
set sources [concat [list $netlist [file join $work cells.v]] $models [list [file join $root tests scan saltpan_scan_tb.sv]]]
set command [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module saltpan_scan_tb -I$work -Mdir $object -o sim -j 4]
puts "scan: building the harness"
set build_started [clock seconds]
if {[catch {exec {*}$command {*}$sources > $object.log 2>@1} message]} {
  fail "harness build failed, see $object.log"
}
puts "scan: built in [expr {[clock seconds] - $build_started}] s"

# Run the shift
set log [file join $work run_$seed.log]
puts "scan: shifting with seed $seed"
if {[catch {exec [file join $object sim] +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>@1} message]} {
  puts "scan: the run stopped: $message"
}
set handle [open $log]
set output [read $handle]
close $handle
foreach line [split $output "\n"] {
  if {[string match "scan: chain*" $line] || [string match "SCAN *" $line]} {
    puts $line
  }
}
puts "scan: [expr {[clock seconds] - $started}] s in all"

# Report the verdict
set lines [split [string trim $output] "\n"]
set passed [llength [lsearch -all $lines "scan: chain * ok, *"]]
if {[lsearch -exact $lines "SCAN PASS"] < 0 || [lsearch -glob $lines "*FAIL*"] >= 0 || $passed != $chains} {
  puts "SCAN FAIL"
  exit 1
}
puts "SCAN PASS"
exit 0
