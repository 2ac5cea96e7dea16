# Parasitics of the routed block

source [file dirname [info script]]/common.tcl
set_thread_count 4
foreach lef [kit_lefs] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give each cut layer the platform's via resistance
# The technology LEF has none, and the extraction rules leave vias to it. The
# values are those of the platform's RC settings, in kilohms there and in ohms
# on the layers.
set channel [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "no cut layer $via"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $channel
if {$vias == 0} {
  error "no via resistance in $platform/setRC.tcl"
}
puts "Handoff: $vias cut layers given their resistance"

# Extract the routed wires
# The kit has one set of extraction rules (model 0), so every corner gets the
# same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

# Write it once under each corner's name
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $::env(HANDOFF_DIR)/saltpan_vrc_$corner.spef
  write_spef $spef
  puts "Handoff: wrote $spef"
}
