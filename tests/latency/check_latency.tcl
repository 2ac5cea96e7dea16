# Accumulator write latency check

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set netlist ""
set cells {}
set lanes 4
set seeds {1 2}
set latency 23
set logs {}

# Take the design description from DESIGN_JSON, by default the frozen design's
set design_file design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_file $::env(DESIGN_JSON)
}

# Read the arguments
# A netlist runs with -netlist FILE and one -cells FILE for each cell model file. -log FILE checks a
# log of an earlier run instead of simulating.
foreach {option value} $argv {
    switch -- $option {
        -netlist { set netlist [file normalize $value] }
        -cells   { lappend cells [file normalize $value] }
        -lanes   { set lanes $value }
        -seeds   { set seeds $value }
        -latency { set latency $value }
        -log     { lappend logs [file normalize $value] }
        default  {
            puts "unknown option $option"
            puts "LATENCY FAIL"
            exit 1
        }
    }
}

proc fail {message} {
    puts "error: $message"
    puts "LATENCY FAIL"
    exit 1
}

# Build the harness unless logs are given
set work [file join $root build bench latency]
file mkdir $work
if {[llength $logs] == 0} {
    set harness [list [file join $root tests latency fakeram_256x128.v] [file join $root tests latency saltpan_latency_tb.sv]]
    if {$netlist ne ""} {
        if {[llength $cells] == 0} {
            fail "a netlist needs its cell models (-cells FILE)"
        }
        set sources [concat [list $netlist] $cells]
        set label netlist
    } else {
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
        set models [file join $root tests models asap7_cells.v]
        if {[file exists $models]} {
            lappend sources $models
        }
        set label rtl
        if {$design_file ne "design.json"} {
            set label rtl_[file tail [file dirname $design_file]]
        }
    }
    set object [file join $work obj_${label}_$lanes]
    puts "building the $label harness at LANES $lanes"
    set command [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module saltpan_latency_tb -GLANES=$lanes -Mdir $object -o sim -j 8]
    if {[catch {exec {*}$command {*}$sources {*}$harness > [file join $object.log] 2>@1} message]} {
        fail "harness build failed, see $object.log"
    }
    foreach seed $seeds {
        set log [file join $work run_${label}_${lanes}_$seed.log]
        puts "running seed $seed"
        if {[catch {exec [file join $object sim] +seed=$seed > $log 2>@1} message]} {
            fail "harness run failed, see $log"
        }
        lappend logs $log
    }
}

# Check one simulation log
proc check_log {log latency} {
    set handle [open $log]
    set first_edge ""
    set period ""
    set lanes ""
    set done ""
    set release ""
    set sections {}
    set writes {}
    set votes {}
    while {[gets $handle line] >= 0} {
        set words [split $line]
        switch -- [lindex $words 0] {
            CLOCK {
                lassign $words - first_edge period - lanes
            }
            RELEASE {
                set release [lindex $words 1]
            }
            SECTION {
                lassign $words - k level depth
                dict set sections $k [list $level $depth]
            }
            BEAT {
                lassign $words - k beat time
                set beat_time($k,$beat) $time
            }
            WRITE {
                # Skip writes before the core reset has acted
                lassign $words - path address time
                if {$release ne "" && $time > $release + 3 * $period} {
                    lappend writes [list $path $address $time]
                }
            }
            DONE {
                set done [lindex $words 2]
            }
        }
    }
    close $handle
    if {$first_edge eq "" || $release eq "" || $done eq ""} {
        fail "$log is incomplete"
    }
    if {$done != 0} {
        fail "harness reports $done errors in $log"
    }
    set shift [dict get {2 3 4 2 8 1} $lanes]
    set phases [dict get {2 4 4 4 8 2} $lanes]

    # Turn a time into a clk edge number
    set edge_of [list apply {{first period time} {
        set edge [expr {round(($time - $first) / $period)}]
        if {abs($time - $first - $edge * $period) > 0.01} {
            error "time $time is not on a clk edge"
        }
        return $edge
    }} $first_edge $period]

    # Find the slice memories from writes early in the level-0 section
    set slice_memories {}
    set accumulator_memories {}
    dict for {k geometry} $sections {
        lassign $geometry level depth
        if {$level == 0 && [llength $slice_memories] == 0} {
            set slice_beats [expr {4096 / $lanes}]
            set window_start [expr {[{*}$edge_of $beat_time($k,0)] + 30}]
            set window_end [{*}$edge_of $beat_time($k,[expr {2 * $slice_beats - 1}])]
            foreach write $writes {
                lassign $write path address time
                set edge [{*}$edge_of $time]
                if {$edge >= $window_start && $edge <= $window_end && $path ni $slice_memories} {
                    lappend slice_memories $path
                }
            }
        }
    }
    foreach write $writes {
        set path [lindex $write 0]
        if {$path ni $slice_memories && $path ni $accumulator_memories} {
            lappend accumulator_memories $path
        }
    }
    puts "  [llength $slice_memories] slice memories and [llength $accumulator_memories] accumulator memories written"
    if {[llength $slice_memories] != 8 || [llength $accumulator_memories] != 4} {
        fail "expected 8 slice and 4 accumulator memories"
    }

    # List the accumulator writes by edge
    foreach write $writes {
        lassign $write path address time
        if {$path in $accumulator_memories} {
            lappend actual([{*}$edge_of $time]) [list $path $address]
        }
    }

    # Expect the write of each composited position in stage 23 of the beat that completes it
    set mismatches 0
    set missing 0
    set found 0
    foreach k [lsort -integer [dict keys $sections]] {
        lassign [dict get $sections $k] level depth
        set data [expr {64 >> $level}]
        set line_beats [expr {$data / $lanes}]
        set slice_beats [expr {$data * $data / $lanes}]
        set total [expr {$depth * $slice_beats}]
        if {![info exists beat_time($k,[expr {$total - 1}])]} {
            fail "section $k is not complete in $log"
        }
        set last_edge [{*}$edge_of $beat_time($k,[expr {$total - 1}])]
        set section_found 0
        for {set beat 0} {$beat <= $total + $line_beats} {incr beat} {
            if {$beat < $total} {
                set transfer [{*}$edge_of $beat_time($k,$beat)]
            } else {
                set transfer [expr {$last_edge + 1 + $beat - $total}]
            }
            set position [expr {$beat - $line_beats - 1}]
            if {$position < 2 * $slice_beats} {
                continue
            }
            set word [expr {$position % $slice_beats}]
            set line [expr {$word / $line_beats}]
            set address [expr {$word >> $shift}]
            set edge [expr {$transfer + $latency + 1}]
            set expected($edge) [list $address [expr {$word % $phases}]]
            set written 0
            if {[info exists actual($edge)]} {
                foreach write $actual($edge) {
                    if {[lindex $write 1] == $address} {
                        set written 1
                    }
                }
            }
            if {$written} {
                incr found
                incr section_found
            } elseif {$line >= 1 && $line <= $data - 2} {
                incr missing
                if {$missing <= 5} {
                    puts "  section $k beat $beat: no accumulator write of word $address at edge $edge"
                }
            }
        }
        puts "  section $k (level $level, depth $depth): $section_found accumulator writes at stage $latency"
        if {$section_found == 0} {
            fail "section $k has no accumulator write at stage $latency"
        }
    }
    # Learn the memory phase of each accumulator memory from its writes
    foreach edge [array names actual] {
        foreach write $actual($edge) {
            lassign $write path address
            if {[info exists expected($edge)] && [lindex $expected($edge) 0] == $address} {
                dict incr votes $path,[lindex $expected($edge) 1]
            }
        }
    }
    foreach path $accumulator_memories {
        set best -1
        set phase_of($path) -1
        for {set phase 0} {$phase < $phases} {incr phase} {
            if {[dict exists $votes $path,$phase] && [dict get $votes $path,$phase] > $best} {
                set best [dict get $votes $path,$phase]
                set phase_of($path) $phase
            }
        }
    }

    # Check that every accumulator write has the word and memory of a beat's position
    foreach edge [lsort -integer [array names actual]] {
        foreach write $actual($edge) {
            lassign $write path address
            if {![info exists expected($edge)] || [lindex $expected($edge) 0] != $address ||
                [lindex $expected($edge) 1] != $phase_of($path)} {
                incr mismatches
                if {$mismatches <= 5} {
                    puts "  accumulator write of word $address at edge $edge belongs to no beat $latency stages earlier"
                }
            }
        }
    }
    puts "  $found writes matched, $missing missing, $mismatches at another stage"
    return [expr {$missing + $mismatches}]
}

set problems 0
foreach log $logs {
    puts "checking $log"
    incr problems [check_log $log $latency]
}
if {$problems > 0} {
    puts "LATENCY FAIL"
    exit 1
}
puts "LATENCY PASS"
