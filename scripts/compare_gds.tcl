# Compare two GDS files

# BGNLIB and BGNSTR records carry the time at which the file was written, so
# two writes of one layout differ there. Every other record must be equal,
# byte for byte, and in the same order.
proc digest {path} {
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  set size [string length $data]

  # Walk the records up to ENDLIB, noting the dated ones
  set records 0
  set dated {}
  set offset 0
  while {$offset < $size} {
    if {$offset + 4 > $size} {
      error "$path: record header cut off at byte $offset"
    }
    binary scan $data @${offset}SuSu length kind
    if {$length < 4 || $offset + $length > $size} {
      error "$path: record of length $length at byte $offset"
    }
    if {$kind == 0x0102 || $kind == 0x0502} {
      lappend dated $offset $length
    }
    incr records
    incr offset $length
    if {$kind == 0x0400} {
      break
    }
  }
  if {$offset != $size && [string trim [string range $data $offset end] \x00] ne ""} {
    error "$path: data after ENDLIB"
  }

  # Hash the records with the dates zeroed
  # tcllib's MD5 runs in Tcl alone here at about 0.5 MB/s, so the bytes go to
  # md5sum instead.
  set hasher [open |md5sum r+]
  fconfigure $hasher -translation binary
  set start 0
  foreach {position length} $dated {
    puts -nonewline $hasher [string range $data $start $position+3]
    puts -nonewline $hasher [string repeat \x00 [expr {$length - 4}]]
    set start [expr {$position + $length}]
  }
  puts -nonewline $hasher [string range $data $start $offset-1]
  chan close $hasher write
  set value [lindex [read $hasher] 0]
  close $hasher
  return [list $value $records [expr {[llength $dated] / 2}]]
}

if {[llength $argv] != 2} {
  puts "usage: compare_gds.tcl FIRST.gds SECOND.gds"
  exit 2
}
set results {}
foreach path $argv {
  if {[catch {digest $path} result]} {
    puts "compare_gds: $result"
    puts "GDS COMPARE FAIL"
    exit 1
  }
  lappend results $result
}
foreach path $argv result $results {
  lassign $result value records dated
  puts "$path: $records records, $dated dated, MD5 without dates $value"
}
if {[lindex $results 0 0] ne [lindex $results 1 0]} {
  puts "GDS COMPARE FAIL: the layouts differ"
  exit 1
}
puts "GDS COMPARE PASS: equal apart from the date stamps"
