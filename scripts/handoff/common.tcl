# Common procedures of the hand-off scripts

set platform $::env(FLOW_HOME)/platforms/asap7

# List the flow's standard-cell Liberty of one corner and the SRAM's
# SS, TT and FF are the flow's WC, typical and BC libraries for the LVT and
# SLVT cells that the layout uses. The SRAM has a typical view only, which
# serves every corner.
proc corner_libraries {corner} {
  global platform
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  set libraries {}
  foreach flavor {LVT SLVT} {
    foreach name [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
        OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
        SEQ_${flavor}_${corner}_nldm_220123.lib] {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
  foreach library $libraries {
    if {![file exists $library]} {
      error "no library $library"
    }
  }
  return $libraries
}

proc kit_lefs {} {
  global platform
  return [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef]
}

proc read_corner_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

# Find the keep-out square at the die's north-east corner
# Its side is a fifth of the die height, rounded up to whole 0.054 um sites.
# Coordinates are in nanometres, which the kit's 1 nm grid keeps exact.
proc keepout_box {die_ux die_uy} {
  set site 54
  set side [expr {int(ceil($die_uy / 5.0 / $site)) * $site}]
  return [list [expr {$die_ux - $side}] [expr {$die_uy - $side}] $die_ux $die_uy]
}

proc to_nanometres {microns} {
  return [expr {round($microns * 1000)}]
}

# Read the record of the database that the views are checked against
proc read_record {path} {
  set record [dict create pins {}]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      die { dict set record die [lrange $line 1 4] }
      instances { dict set record instances [lindex $line 1] }
      physical { dict set record physical [lindex $line 1] }
      macro { dict set record macros [lindex $line 1] [lindex $line 2] }
      macro_box { dict lappend record macro_boxes [lrange $line 1 5] }
      pin { dict set record pins [lindex $line 1] [lrange $line 2 4] }
      default { close $channel; error "unparsed record line: $line" }
    }
  }
  close $channel
  foreach key {die instances physical} {
    if {![dict exists $record $key]} {
      error "the record $path has no $key line"
    }
  }
  if {[dict size [dict get $record pins]] == 0} {
    error "the record $path lists no pin"
  }
  return $record
}
