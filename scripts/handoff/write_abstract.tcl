# Abstract and pin record of the routed block

set_thread_count 4
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
puts "Handoff: wrote $::env(HANDOFF_RAW_LEF)"

# Record the die, the instance counts and each pin's layers and edge
# The read-back checks compare the views with this record of the database.
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set physical 0
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr physical
  }
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    set box [$inst getBBox]
    lappend macro_boxes [list [$master getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set channel [open $::env(HANDOFF_RECORD) w]
puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $channel "instances [llength [$block getInsts]]"
puts $channel "physical $physical"
dict for {name count} $macros {
  puts $channel "macro $name $count"
}
foreach box $macro_boxes {
  puts $channel "macro_box [join $box]"
}
foreach bterm [$block getBTerms] {
  set layers {}
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {$edges eq ""} {
    set edges inside
  }
  puts $channel [list pin [$bterm getName] [$bterm getSigType] [lsort -unique $layers] $edges]
}
close $channel
puts "Handoff: wrote $::env(HANDOFF_RECORD)"
