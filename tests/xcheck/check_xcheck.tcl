# Four-state check of the control outputs after reset

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc fail {message} {
    puts "error: $message"
    puts "XCHECK FAIL"
    exit 1
}

# Take the simulator command from the tool settings
# FOUR_STATE_SIM runs the simulator in four states with saltpan_xcheck_tb as its top. The file list
# follows it, and then the plusargs given to this script.
if {![info exists ::env(FOUR_STATE_SIM)] || $::env(FOUR_STATE_SIM) eq ""} {
    fail "FOUR_STATE_SIM names no simulator command"
}

# List the sources of DESIGN_JSON, by default the frozen design's
set design_file design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_file $::env(DESIGN_JSON)
}
puts "design description $design_file"
set handle [open [file join $root $design_file]]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach path [dict get $design files] {
    lappend sources [file join $root $path]
}
if {[llength $sources] == 0} {
    set sources [lsort [glob [file join $root rtl *.sv]]]
    puts "design.json lists no files, taking rtl/*.sv"
}
foreach model {asap7_cells.v fakeram_256x128.v} {
    set path [file join $root tests models $model]
    if {[file exists $path]} {
        lappend sources $path
    }
}
lappend sources [file join $root tests xcheck saltpan_xcheck_tb.sv]

set work [file join $root build bench xcheck]
if {$design_file ne "design.json"} {
    set work [file join $root build bench xcheck_[file tail [file dirname $design_file]]]
}
file mkdir $work
set file_list [file join $work files.f]
set handle [open $file_list w]
puts $handle [join $sources \n]
close $handle

# Run the simulation
set log [file join $work xcheck.log]
puts "simulating [llength $sources] files in four states"
set status [catch {exec {*}$::env(FOUR_STATE_SIM) $file_list {*}$argv > $log 2>@1}]
set handle [open $log]
set verdict ""
while {[gets $handle line] >= 0} {
    if {[string match "XCHECK*" $line]} {
        puts $line
        if {$line eq "XCHECK PASS" || $line eq "XCHECK FAIL"} {
            set verdict $line
        }
    }
}
close $handle
if {$status != 0 || $verdict ne "XCHECK PASS"} {
    fail "see $log"
}
puts "XCHECK PASS"
