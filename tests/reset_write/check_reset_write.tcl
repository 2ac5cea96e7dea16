# Table writes around core reset pulses

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set here [file join $root tests reset_write]
set verdict "RESET WRITE CHECK"

proc fail {message} {
    puts "error: $message"
    puts "$::verdict FAIL"
    exit 1
}

# Read the arguments
# -expect fail passes only if every run ends with the testbench's own FAIL verdict, which a
# build failure, a crash or a time-out never gives.
set periods {}
set widths {}
set netlist ""
set cells {}
set patch ""
set expect pass
set timeout 300
set stride 1
while {[llength $argv] > 0} {
    set argv [lassign $argv option]
    if {[llength $argv] == 0} {
        fail "$option needs a value"
    }
    set argv [lassign $argv value]
    switch -- $option {
        -period  { lappend periods $value }
        -lanes   { lappend widths $value }
        -netlist { set netlist [file normalize $value] }
        -cells   { lappend cells [file normalize $value] }
        -patch   { set patch [file normalize $value] }
        -expect  { set expect $value }
        -timeout { set timeout $value }
        -stride  { set stride $value }
        default  { fail "unknown option $option" }
    }
}
if {[llength $periods] == 0} {
    set periods {0.667 0.625}
}
foreach period $periods {
    if {$period ni {0.667 0.625}} {
        fail "-period takes 0.667 or 0.625, not $period"
    }
}
if {$expect ni {pass fail}} {
    fail "-expect takes pass or fail"
}
if {![string is integer -strict $timeout] || $timeout < 1} {
    fail "-timeout takes seconds"
}
if {![string is integer -strict $stride] || $stride < 1} {
    fail "-stride takes a positive count of cases"
}
if {$netlist ne ""} {
    if {[llength $widths] > 0} {
        fail "-lanes applies to the RTL only"
    }
    if {$patch ne ""} {
        fail "-patch applies to the RTL only"
    }
    if {[llength $cells] == 0} {
        fail "a netlist needs its cell models (-cells FILE)"
    }
    foreach path [concat [list $netlist] $cells] {
        if {![file exists $path]} {
            fail "no file $path"
        }
    }
    set widths {4}
} elseif {[llength $widths] == 0} {
    set widths {4}
}
foreach lanes $widths {
    if {$lanes ni {2 4 8}} {
        fail "-lanes takes 2, 4 or 8, not $lanes"
    }
}
if {$patch ne "" && ![file exists $patch]} {
    fail "no patch $patch"
}

# Take the simulator command from the tool settings
# RESET_WRITE_SIM runs the simulator in four states with saltpan_reset_write_tb as its top. The
# file list follows it, and then the plusargs of one run.
if {![info exists ::env(RESET_WRITE_SIM)] || $::env(RESET_WRITE_SIM) eq ""} {
    fail "RESET_WRITE_SIM names no simulator command"
}

# Read the design description
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
set design_files [dict get $design files]
if {[llength $design_files] == 0} {
    fail "design.json lists no RTL files"
}
set models {}
foreach model {asap7_cells.v fakeram_256x128.v} {
    set path [file join $root tests models $model]
    if {![file exists $path]} {
        fail "no cell model $path"
    }
    lappend models $path
}
set bench [file join $here saltpan_reset_write_tb.sv]

set label rtl
if {$netlist ne ""} {
    set label netlist
} elseif {$patch ne ""} {
    set label [file rootname [file tail $patch]]
}
set work_root [file join $root build bench reset_write]
file mkdir $work_root
puts "reset write check of the $label, expected to $expect, periods [join $periods {, }] ns, LANES [join $widths {, }]"

# Copy the RTL into FOLDER, patched if asked, with the top's LANES default set
proc copy_rtl {folder lanes} {
    global root design_files patch
    set copies {}
    foreach path $design_files {
        set target [file join $folder $path]
        file mkdir [file dirname $target]
        file copy -force [file join $root $path] $target
        lappend copies $target
    }
    if {$patch ne ""} {
        if {[catch {exec patch -p1 -d $folder --forward --batch < $patch} message]} {
            fail "the patch does not apply: $message"
        }
        puts "  applied [file tail $patch]"
    }
    set top [file join $folder rtl saltpan_vrc.sv]
    set handle [open $top]
    set text [read $handle]
    close $handle
    if {[regsub {(parameter\s+(int\s+)?LANES\s*=\s*)\d+\M} $text "\\1$lanes" text] != 1} {
        fail "the LANES default of the top was not found once"
    }
    set handle [open $top w]
    puts -nonewline $handle $text
    close $handle
    return $copies
}

# Read the outcome of one run from its log
# Gives the problems found, empty for a pass, and the verdict line.
proc judge {log status} {
    global expect
    set problems {}
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle

    set verdicts [lsearch -all -inline -regexp $lines {^RESET WRITE (PASS|FAIL)}]
    set line [lindex $verdicts 0]
    set pattern {^RESET WRITE (PASS|FAIL): (\d+) cases \((\d+) skipped\), (\d+) writes \((\d+) after the fall, (\d+) in flight\), (\d+) OKAY, (\d+) ERROR, (\d+) failures$}
    if {$status eq "timed out" || [string match "killed*" $status] || [string match "ended*" $status]} {
        lappend problems $status
        return [list $problems $line]
    }
    if {[llength $verdicts] != 1} {
        lappend problems "[llength $verdicts] verdict lines"
        return [list $problems $line]
    }
    if {![regexp $pattern $line - word cases skipped writes after flight okay error failures]} {
        lappend problems "unreadable verdict"
        return [list $problems $line]
    }
    if {$expect eq "pass"} {
        if {$status ne "exit 0"} {
            lappend problems $status
        }
        if {$word ne "PASS" || $failures > 0} {
            lappend problems "$failures failures"
        }
        if {$cases == 0 || $writes == 0 || $okay == 0 || $error == 0 || $after == 0} {
            lappend problems "an outcome never occurred"
        }
    } else {
        if {$word ne "FAIL" || $failures == 0} {
            lappend problems "the testbench passed"
        }
        if {[llength [lsearch -all -glob $lines "reset_write: FAIL case *write*"]] == 0} {
            lappend problems "no failing write reported"
        }
    }
    return [list $problems $line]
}

# Run each period and width
set failed 0
set runs 0
set index 0
set wall [clock milliseconds]
foreach lanes $widths {
    foreach period $periods {
        incr runs
        set name ${label}_lanes${lanes}_$period
        set work [file join $work_root $name]
        file delete -force $work
        file mkdir $work

        # Vary the clk start against hclk from run to run
        set period_ps [expr {round($period * 1000)}]
        set offset [expr {(250 + 173 * $index) % ($period_ps - 20) + 10}]
        incr index
        puts "running $name: clk start offset $offset ps, $timeout s limit"

        # List the sources
        if {$netlist ne ""} {
            set sources [concat [list $netlist] $cells [list [file join $root tests models fakeram_256x128.v]]]
        } else {
            set sources [concat [copy_rtl [file join $work src] $lanes] $models]
        }
        lappend sources $bench
        set file_list [file join $work files.f]
        set handle [open $file_list w]
        puts $handle [join $sources \n]
        close $handle

        # Run the simulation under a wall-time limit
        set log [file join $work sim.log]
        set plusargs [list +period_ns=$period +lanes=$lanes +clk_offset_ps=$offset +case_stride=$stride]
        set started [clock milliseconds]
        set status "exit 0"
        if {[catch {exec timeout --kill-after=10 $timeout {*}$::env(RESET_WRITE_SIM) $file_list {*}$plusargs \
                > $log 2>@1} message options]} {
            set code [dict get $options -errorcode]
            switch -- [lindex $code 0] {
                CHILDSTATUS {
                    set status "exit [lindex $code 2]"
                    if {[lindex $code 2] in {124 137}} {
                        set status "timed out"
                    }
                }
                CHILDKILLED { set status "killed by [lindex $code 2]" }
                default     { set status "ended with $message" }
            }
        }
        set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

        # Report the groups and the verdict
        set handle [open $log]
        set lines [split [read $handle] \n]
        close $handle
        foreach line [lsearch -all -inline -glob $lines "reset_write: group *"] {
            puts "  [string range $line 13 end]"
        }
        set failing [lsearch -all -inline -glob $lines "reset_write: FAIL case *"]
        foreach line [lrange $failing 0 4] {
            puts "  [string range $line 13 end]"
        }
        if {[llength $failing] > 5} {
            puts "  ... [expr {[llength $failing] - 5}] more failing lines in $log"
        }
        lassign [judge $log $status] problems line
        if {$line ne ""} {
            puts "  $line"
        }
        if {[llength $problems] == 0} {
            puts "  $name: as expected ($expect), $status, $seconds s"
        } else {
            puts "  $name: NOT as expected ($expect): [join $problems {, }] ($status, $seconds s, log $log)"
            incr failed
        }
    }
}
set seconds [format %.0f [expr {([clock milliseconds] - $wall) / 1000.0}]]

# Sum up
puts "$runs runs, [expr {$runs - $failed}] as expected, $failed not, in $seconds s"
if {$failed > 0} {
    puts "$verdict FAIL"
    exit 1
}
puts "$verdict PASS"
