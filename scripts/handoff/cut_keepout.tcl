# Keep-out cut of the abstract

source [file dirname [info script]]/common.tcl
set source_lef $::env(HANDOFF_RAW_LEF)
set target_lef $::env(HANDOFF_LEF)

# Cut M1 to M7 and the cuts that land on them
# Only M8 and M9 may cover the square, where the chip places its monitor.
set cut_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7}

proc fail {message} {
  puts "Handoff: lef: $message"
  puts "FAIL"
  exit 1
}

if {[catch {open $source_lef} channel]} {
  fail "cannot read $source_lef: $channel"
}
set lines [split [read $channel] \n]
close $channel

# Find the block's size
set size ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;} $line -> width height]} {
    set size [list [to_nanometres $width] [to_nanometres $height]]
  }
  if {[regexp {^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x y] && ($x != 0 || $y != 0)} {
    fail "the abstract has its origin at $x $y, not at the die corner"
  }
}
if {$size eq ""} {
  fail "no SIZE statement in $source_lef"
}
lassign [keepout_box {*}$size] keep_lx keep_ly keep_ux keep_uy
puts [format "Handoff: keep-out %.3f to %.3f um in x, %.3f to %.3f um in y" \
  [expr {$keep_lx / 1000.0}] [expr {$keep_ux / 1000.0}] [expr {$keep_ly / 1000.0}] [expr {$keep_uy / 1000.0}]]

proc rect_line {indent box} {
  return "${indent}RECT [join [lmap value $box {format %.3f [expr {$value / 1000.0}]}] { }] ;"
}

# Replace each rectangle on a cut layer by the parts west and south of the square
set output {}
set in_obs 0
set layer ""
set kept 0
set split 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend output $line
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  }
  if {!$in_obs} {
    lappend output $line
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$layer ni $cut_layers} {
    lappend output $line
    continue
  }
  if {![regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    fail "unparsed obstruction on $layer: [string trim $line]"
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {to_nanometres $value}] lx ly ux uy
  if {$ux <= $keep_lx || $uy <= $keep_ly} {
    lappend output $line
    incr kept
    continue
  }
  incr split
  if {$lx < $keep_lx} {
    lappend output [rect_line $indent [list $lx $ly $keep_lx $uy]]
  }
  if {$ly < $keep_ly} {
    lappend output [rect_line $indent [list [expr {max($lx, $keep_lx)}] $ly $ux $keep_ly]]
  }
}
if {$split == 0} {
  puts "Handoff: no obstruction reached the keep-out"
}
puts "Handoff: $split obstructions cut around the keep-out, $kept left whole"

set channel [open $target_lef w]
puts -nonewline $channel [join $output \n]
close $channel
puts "Handoff: wrote $target_lef"
