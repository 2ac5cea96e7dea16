# Short bench runs at LANES = 2 and 8

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set widths {2 8}
set bench_lanes ""
set runs {
    {+test=level3}
    {+test=level2}
    {+test=stalls +case=gaps +seed=5}
}

# Read the arguments
# -bench-lanes builds the testbench at another LANES than the RTL copy, which must fail.
foreach {option value} $argv {
    switch -- $option {
        -lanes       { set widths $value }
        -bench-lanes { set bench_lanes $value }
        default {
            puts "unknown option $option"
            puts "LANES FAIL"
            exit 1
        }
    }
}

proc fail {message} {
    puts "error: $message"
    puts "LANES FAIL"
    exit 1
}

# List the design and bench sources
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach path [dict get $design files] {
    lappend sources $path
}
if {[llength $sources] == 0} {
    foreach path [lsort [glob -directory [file join $root rtl] *.sv]] {
        lappend sources [file join rtl [file tail $path]]
    }
    puts "design.json lists no files, taking rtl/*.sv"
}
set bench {}
if {[dict exists $design bench] && [dict get $design bench] ne "null"} {
    set bench [dict get $design bench files]
}
if {[llength $bench] == 0} {
    set bench {tb/saltpan_ahb_checker.sv tb/saltpan_stream_checker.sv tb/saltpan_vrc_tb.sv}
}
set models {}
foreach model {asap7_cells.v fakeram_256x128.v} {
    if {[file exists [file join $root tests models $model]]} {
        lappend models [file join $root tests models $model]
    }
}

# Copy the RTL with the top's LANES default changed, and start one build for each width
set work [file join $root build bench lanes]
set builds {}
foreach lanes $widths {
    set folder [file join $work rtl_$lanes]
    file delete -force $folder
    file mkdir $folder
    set files {}
    set changed 0
    foreach path $sources {
        set target [file join $folder [file tail $path]]
        set handle [open [file join $root $path]]
        set text [read $handle]
        close $handle
        if {[file tail $path] eq "saltpan_vrc.sv"} {
            set changed [regsub {(parameter\s+(int\s+)?LANES\s*=\s*)4\M} $text "\\1$lanes" text]
        }
        set handle [open $target w]
        puts -nonewline $handle $text
        close $handle
        lappend files $target
    }
    if {$changed != 1} {
        fail "the LANES default of the top was not found once"
    }
    set tb_lanes [expr {$bench_lanes eq "" ? $lanes : $bench_lanes}]
    set object [file join $work obj_$lanes]
    set bench_files {}
    foreach path $bench {
        lappend bench_files [file join $root $path]
    }
    puts "building LANES $lanes with the testbench at LANES $tb_lanes"
    set command [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module saltpan_vrc_tb -GLANES=$tb_lanes -Mdir $object -o sim -j 6 {*}$files {*}$models {*}$bench_files]
    set pipe [open "|$command 2>@1" r]
    dict set builds $lanes [list $pipe $object]
}

# Wait for the builds
dict for {lanes build} $builds {
    lassign $build pipe object
    set output [read $pipe]
    if {[catch {close $pipe}]} {
        set handle [open $object.log w]
        puts $handle $output
        close $handle
        fail "build at LANES $lanes failed, see $object.log"
    }
}

# Run the bench from the project's root
cd $root
set failures 0
dict for {lanes build} $builds {
    set object [lindex $build 1]
    foreach run $runs {
        set name [string map {+ "" " " _ = -} $run]
        set log [file join $work run_${lanes}_$name.log]
        catch {exec [file join $object sim] {*}$run +period_ns=0.667 > $log 2>@1}
        set handle [open $log]
        set text [read $handle]
        close $handle
        set verdict "no verdict"
        foreach line [split $text \n] {
            if {$line eq "BENCH PASS" || $line eq "BENCH FAIL"} {
                set verdict $line
            }
        }
        set errors [regexp -all -line {^.*%Error.*$} $text]
        puts [format "LANES %d %-36s %s, %d errors" $lanes $run $verdict $errors]
        if {$verdict ne "BENCH PASS" || $errors > 0} {
            incr failures
        }
    }
}
if {$failures > 0} {
    puts "LANES FAIL"
    exit 1
}
puts "LANES PASS"
