# Threshold voltage mix check

set limit 35.0

# Read the design
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHECK_DESIGN)
puts "Vt: reading $design"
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
  puts "Vt: cannot read the design: $message"
  puts "FAIL"
  exit 1
}
set block [ord::get_db_block]

# Count the standard cells by threshold voltage
# Counted cells are the kit's logic, flop, clock gate, buffer and tie cells. Tap,
# fill and decap cells carry no logic, and the memories are macros, so none of
# them counts. A cell of an unknown flavor makes the check fail.
set counts [dict create L 0 SL 0 R 0]
set skipped 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown $master_name
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
puts "Vt: $skipped tap, fill and decap cells and $macros macros left out"
if {[llength $unknown] > 0} {
  puts "Vt: [llength $unknown] cells of no known flavor, such as [lrange [lsort -unique $unknown] 0 4]"
  puts "FAIL"
  exit 1
}
if {$total == 0} {
  puts "Vt: no standard cell found"
  puts "FAIL"
  exit 1
}

# Print the mix
puts [format "%-6s %8s %8s" Flavor Cells Share]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavor]
  puts [format "%-6s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" Total $total]

# Report the verdict
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "Vt: SLVT %.2f%% of %d cells, limit %.1f%%" $share $total $limit]
if {$share > $limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
