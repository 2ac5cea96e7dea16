# AHB run of the bench at a chosen core period

package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
set runs {}
set netlist ""
set cells {}
foreach {option value} $argv {
    switch -- $option {
        -pass    { lappend runs $value pass }
        -fail    { lappend runs $value fail }
        -netlist { set netlist [file normalize $value] }
        -cells   { lappend cells [file normalize $value] }
        default  { puts "AHB FAIL: unknown option $option"; exit 1 }
    }
}
if {[llength $runs] == 0} {
    set runs {0.624 pass}
}

proc fail {message} {
    puts "ahb: $message"
    puts "AHB FAIL"
    exit 1
}

# Take the sources and the ahb run from the 1.6 GHz design description
set handle [open [file join $root designs saltpan_vrc_1g6.json]]
set design [json::json2dict [read $handle]]
close $handle
set bench [dict get $design bench]
set entries [lsearch -all -inline -glob [dict get $bench plusargs] "+test=ahb*"]
if {[llength $entries] != 1} {
    fail "the design description has [llength $entries] ahb runs, not one"
}
set entry [lindex $entries 0]
if {$netlist ne ""} {
    if {[llength $cells] == 0} {
        fail "a netlist needs its cell models (-cells FILE)"
    }
    set sources [concat [list $netlist] $cells [list [file join $root tests models fakeram_256x128.v]]]
    set label netlist
} else {
    set sources [lmap path [dict get $design files] {file join $root $path}]
    lappend sources [file join $root tests models asap7_cells.v] [file join $root tests models fakeram_256x128.v]
    set label rtl
}
foreach path [dict get $bench files] {
    lappend sources [file join $root $path]
}

# Build the bench as the sign-off command does, in Verilator
set work [file join $root build bench ahb]
file mkdir $work
set object [file join $work obj_$label]
puts "ahb: building the bench on the $label"
set command [list verilator --binary --timing --timescale [dict get $bench timescale] -Wno-fatal -Wno-lint -Wno-style \
    --top-module [dict get $bench top] -Mdir $object -o bench -j 8]
if {[catch {exec {*}$command {*}$sources > $object.log 2>@1}]} {
    fail "the build failed, see $object.log"
}

# Run the ahb entry at each period and read its last verdict
# A run listed with -fail must not pass: at 625 ps hclk is exactly four core
# periods, and the bench's wait for an hclk edge in mid-cycle never ends.
set failures 0
foreach {period expect} $runs {
    set log [file join $work ahb_${label}_$period.log]
    puts "ahb: running $entry at $period ns, expected to $expect"
    catch {exec [file join $object bench] {*}$entry +period_ns=$period > $log 2>@1}
    set handle [open $log]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    set verdicts [lsearch -all -inline -glob $lines "BENCH *"]
    set errors [lsearch -all -inline -regexp $lines {%Error|BENCH FAIL}]
    set passed [expr {[lindex $verdicts end] eq "BENCH PASS" && [llength $errors] == 0}]
    if {[llength $errors]} {
        puts "ahb:   [lindex $errors 0]"
    }
    if {($expect eq "pass") != $passed} {
        puts "ahb:   the run [expr {$passed ? "passed" : "failed"}] at $period ns, expected to $expect, see $log"
        incr failures
    } else {
        puts "ahb:   [expr {$passed ? "passed" : "failed"}] as expected"
    }
}
if {$failures} {
    fail "$failures of [expr {[llength $runs] / 2}] runs of the $label not as expected"
}
puts "AHB PASS: the $label ran the ahb run as expected at [join [dict keys $runs] {, }] ns"
