# Arithmetic stage balance check

set project $::env(CHECK_PROJECT)
set design $::env(CHECK_DESIGN)
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set report ""
if {[info exists ::env(CHECK_REPORT)]} {
  set report $::env(CHECK_REPORT)
}

proc fail {message} {
  puts "Stages: $message"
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
puts "Stages: reading $design with [llength $libraries] SS libraries"
source $platform/liberty_suppressions.tcl
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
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
  fail "cannot read the design: $message"
}
set block [ord::get_db_block]

# Check that every logic cell has a timing view
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
set missing {}
foreach master_name [dict keys $used] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master_name] && [get_lib_cells -quiet */$master_name] eq ""} {
    lappend missing $master_name
  }
}
if {[llength $missing] > 0} {
  fail "no timing view for [lsort -unique $missing]"
}

# Apply the functional constraints with scan_en held at 0
if {[catch {
  read_sdc $project/constraints/func.sdc
  set_case_analysis 0 [get_ports scan_en]
} message]} {
  fail "cannot apply the constraints: $message"
}

# Take a fifth of the core period as the limit
set period [get_property [get_clocks clk] period]
set spread_limit [expr {$period / 5.0}]
puts [format "Stages: core period %.1f ps, spread limit %.1f ps" $period $spread_limit]

# Add the parasitics
# A routed design brings its SPEF, a placed one is estimated from placement.
source $platform/setRC.tcl
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  puts "Stages: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "Stages: parasitics estimated from placement"
}

# Propagate the clocks once a tree is built
# The tree is built when the clock port drives no flop, clock gate or memory directly.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "Stages: clock tree found, propagated clocks"
} else {
  puts "Stages: no clock tree yet, ideal clocks"
}

# Derive the arithmetic stages from the lane register names
# A register named NAME_sN is loaded at the end of stage N-1 and holds stage N, so
# the paths that end on it are the logic of that stage. The convolver's stages
# are its products, its sums and the rounding that follows each sum; the
# compositor's are all of its numbered stages.
set banks {}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![regexp {^g_lane\[[0-9]+\]\.u_lane_(conv|comp)\.(.*)$} $name -> unit register]} {
    continue
  }
  regsub {\$.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {} bank
  if {![regexp {_s([0-9]+)$} $bank -> stage]} {
    continue
  }
  dict lappend banks [list $unit $stage] $bank
  dict lappend registers [list $unit $stage] $cell
}
set stages {}
dict for {key names} $banks {
  lassign $key unit stage
  foreach bank [lsort -unique $names] {
    if {$unit eq "conv" && [regexp {^([xyz])_(product|sum)_s} $bank -> pass kind]} {
      dict set stages $stage [list conv "$pass ${kind}s"]
      if {$kind eq "sum"} {
        dict set stages [expr {$stage + 1}] [list conv "$pass rounding"]
      }
    }
  }
  if {$unit eq "comp"} {
    dict set stages $stage [list comp "compositor"]
  }
}
if {[dict size $stages] == 0} {
  fail "no arithmetic stage register found under g_lane\[*\]"
}
set stage_list [lsort -integer [dict keys $stages]]
puts "Stages: arithmetic stages $stage_list"
foreach stage $stage_list {
  lassign [dict get $stages $stage] unit work
  if {![dict exists $banks [list $unit $stage]]} {
    fail "stage $stage ($work) has no register"
  }
  puts [format "  stage %2d  %-14s %s" $stage $work [lsort -unique [dict get $banks [list $unit $stage]]]]
}

# Find the worst setup path into each stage's registers at SS
set rows {}
foreach stage $stage_list {
  lassign [dict get $stages $stage] unit work
  set pins {}
  foreach cell [dict get $registers [list $unit $stage]] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq "" || abs($worst) > 1e6} {
    fail "stage $stage ($work) has no constrained path"
  }
  set failing ""
  if {$report ne ""} {
    set failing [llength [find_timing_paths -path_delay max -to $pins -slack_max 0 \
      -group_path_count [llength $pins] -endpoint_path_count 1]]
  }
  lappend rows [list $stage $work [llength $pins] $worst $start $end $failing]
}

# Print the table
puts ""
puts [format "%5s  %-14s %9s %10s  %s" Stage Work Endpoints "Slack ps" "Worst path (start -> end)"]
foreach row $rows {
  lassign $row stage work count worst start end
  puts [format "%5d  %-14s %9d %10.1f  %s -> %s" $stage $work $count $worst $start $end]
}
set slacks [lsort -real [lmap row $rows {lindex $row 3}]]
set spread [expr {[lindex $slacks end] - [lindex $slacks 0]}]

set summary [format "Stages: worst slack %.1f ps, best %.1f ps, spread %.1f ps, limit %.1f ps" \
  [lindex $slacks 0] [lindex $slacks end] $spread $spread_limit]
puts $summary

# Write the table with failing endpoints and each stage's distance from the best
# A report is the result itself, so only a missing input fails it.
if {$report ne ""} {
  set channel [open $report w]
  puts $channel "Arithmetic stages at SS: [file tail $design], parasitics from [expr {$spef eq "" ? "placement" : [file tail $spef]}]"
  puts $channel ""
  puts $channel [format "%5s  %-14s %9s %7s %10s %10s  %s" Stage Work Endpoints Failing "Slack ps" \
    "Spread ps" "Worst path (start -> end)"]
  foreach row $rows {
    lassign $row stage work count worst start end failing
    puts $channel [format "%5d  %-14s %9d %7d %10.1f %10.1f  %s -> %s" $stage $work $count $failing $worst \
      [expr {[lindex $slacks end] - $worst}] $start $end]
  }
  puts $channel ""
  puts $channel "Spread is the stage's worst slack below the best stage's."
  puts $channel "$summary, [expr {$spread > $spread_limit ? "over" : "within"} ] the limit"
  close $channel
  puts "Stages: wrote $report"
  exit 0
}

# Report the verdict
if {$spread > $spread_limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
