# Lockstep check of the design against release 1.2

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set here [file join $root tests lockstep]
set verdict LOCKSTEP

proc fail {message} {
    puts "error: $message"
    puts "$::verdict FAIL"
    exit 1
}

# Read the arguments
# -rtl DIR takes the design from DIR, under the file names of design.json. -selftest changes a
# clock gate enable in a copy of that design and passes only if the check fails on the copy.
set rtl [file join $root rtl]
set selftest 0
set jobs 4
set timeout 120
while {[llength $argv] > 0} {
    set argv [lassign $argv option]
    switch -- $option {
        -rtl      { set argv [lassign $argv value]; set rtl [file normalize $value] }
        -jobs     { set argv [lassign $argv jobs] }
        -timeout  { set argv [lassign $argv timeout] }
        -selftest { set selftest 1 }
        default   { fail "unknown option $option" }
    }
}
if {$selftest} {
    set verdict "LOCKSTEP SELFTEST"
}
if {![string is integer -strict $jobs] || $jobs < 1 || $jobs > 4} {
    fail "-jobs takes 1 to 4"
}
if {![string is integer -strict $timeout] || $timeout < 1} {
    fail "-timeout takes seconds"
}
if {![file isdirectory $rtl]} {
    fail "no design folder $rtl"
}

# Run the check on a copy whose y copy enable ignores a change of index
# Without the index term the y taps hold their entry from the last table write or the
# last cycle out of a section, so every section whose y index moves must part from
# the reference.
if {$selftest} {
    set bad [file join $root build lockstep bad]
    file delete -force $bad
    file mkdir $bad
    foreach path [glob -nocomplain [file join $rtl *.sv]] {
        file copy $path $bad
    }
    set target [file join $bad pos_weight_gen.sv]
    if {![file exists $target]} {
        fail "no pos_weight_gen.sv in $rtl"
    }
    set handle [open $target]
    set text [read $handle]
    close $handle
    set changes [regsub {(y_copy_enable <= )y_index_s\[4\] != y_index_s\[5\] \|\| } $text {\1} text]
    if {$changes != 1} {
        fail "no index term in the y_copy_enable of $target"
    }
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
    puts "selftest: y_copy_enable without its index term, in $bad"
    puts "selftest: the check must fail on this copy"

    set log [file join $root build lockstep selftest.log]
    set started [clock milliseconds]
    catch {exec [info nameofexecutable] [file normalize [info script]] -rtl $bad -jobs $jobs \
        -timeout $timeout >& $log}
    set seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
    set handle [open $log]
    set output [string trimright [read $handle]]
    close $handle
    foreach line [split $output \n] {
        puts "  | $line"
    }
    set lines [split $output \n]
    set differing 0
    regexp -line {^\d+ runs, \d+ passed, \d+ failed, (\d+) with differences$} $output - differing
    if {[lindex $lines end] ne "LOCKSTEP FAIL"} {
        fail "the check did not fail on the changed copy"
    }
    if {$differing == 0} {
        fail "the check failed on the changed copy, but no run saw a difference"
    }
    puts "selftest: the check failed in $seconds s with differences in $differing runs"
    puts "LOCKSTEP SELFTEST PASS"
    exit 0
}

# Take the simulator command from the tool settings
# LOCKSTEP_SIM runs the simulator in four states with the bench top. The file list follows it,
# and then the plusargs of one bench run.
if {![info exists ::env(LOCKSTEP_SIM)] || $::env(LOCKSTEP_SIM) eq ""} {
    fail "LOCKSTEP_SIM names no simulator command"
}

# Read the design description
set handle [open [file join $root design.json]]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set bench [dict get $design bench]
set runs [dict get $bench plusargs]
set period ""
foreach clock [dict get $design clocks] {
    if {[dict get $clock port] eq "clk"} {
        set period [dict get $clock period_ns]
    }
}
if {$period eq "" || [llength $runs] == 0} {
    fail "design.json gives no clk period or no bench runs"
}
puts "lockstep of $rtl against release 1.2"

set label rtl
if {$rtl ne [file join $root rtl]} {
    set label [file tail $rtl]
}
set work [file join $root build lockstep run_$label]
file delete -force $work
file mkdir [file join $work new] [file join $work reference]

# Copy SOURCES into FOLDER with each module of NAMES given PREFIX
proc copy_renamed {sources folder names prefix} {
    set pattern "\\m([join $names |])\\M"
    set copies {}
    foreach path $sources {
        set handle [open $path]
        set text [read $handle]
        close $handle
        regsub -all $pattern $text "$prefix\\1" text
        set copy [file join $folder [file tail $path]]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        lappend copies $copy
    }
    return $copies
}

# List the modules that SOURCES declare
proc declared {sources} {
    set names {}
    foreach path $sources {
        set handle [open $path]
        set text [read $handle]
        close $handle
        foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
            lappend names $name
        }
    }
    return $names
}

# Rename the top of the design
set sources {}
foreach path [dict get $design files] {
    set source [file join $rtl [file tail $path]]
    if {![file exists $source]} {
        fail "no [file tail $path] in $rtl"
    }
    lappend sources $source
}
set new_sources [copy_renamed $sources [file join $work new] [list $top] lockstep_new_]
if {[llength [lsearch -all -exact [declared $new_sources] lockstep_new_$top]] != 1} {
    fail "the design does not declare $top exactly once"
}

# Apply the reset mend to a copy of the reference
# Release 1.2's fabric half keeps its ready copy through a core reset, which the mend of
# reset_mend.patch changes, so the reference takes the same change and the outputs must
# still agree in every cycle, the core reset run included.
set mend [file join $here reset_mend.patch]
set mended [file join $work reference_mended]
file mkdir $mended
foreach path [glob -nocomplain [file join $here reference *.sv]] {
    file copy $path $mended
}
if {![file exists $mend]} {
    fail "no patch $mend"
}
if {[catch {exec patch -d $mended -p2 --batch --forward --no-backup-if-mismatch < $mend} message]} {
    fail "reset_mend.patch does not apply to the reference: $message"
}
puts "applied reset_mend.patch to a copy of the reference"

# Rename every module of the reference
set sources [lsort [glob -nocomplain [file join $mended *.sv]]]
set names [declared $sources]
if {[llength $names] == 0 || $top ni $names} {
    fail "the reference in $mended lacks $top"
}
set reference_sources [copy_renamed $sources [file join $work reference] $names reference_]
foreach name [declared $reference_sources] {
    if {![string match reference_* $name]} {
        fail "module $name of the reference kept its name"
    }
}
puts "renamed $top of [llength $new_sources] design files and [llength $names] modules of the reference"

# Write the file list
set models {}
foreach model {asap7_cells.v fakeram_256x128.v} {
    set path [file join $root tests models $model]
    if {![file exists $path]} {
        fail "no cell model $path"
    }
    lappend models $path
}
set bench_sources {}
foreach path [dict get $bench files] {
    lappend bench_sources [file join $root $path]
}
set file_list [file join $work files.f]
set handle [open $file_list w]
puts $handle [join [concat $models $new_sources $reference_sources \
    [list [file join $here saltpan_vrc_lockstep.sv]] $bench_sources] \n]
close $handle

# Read the verdicts of one run from its log
# Gives the problems found, empty for a pass, and the cycles compared on each clock.
proc judge {log ending} {
    set problems {}
    if {$ending ne "exit 0"} {
        lappend problems $ending
    }
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle

    set verdicts [lsearch -all -inline -glob $lines "BENCH *"]
    set last [lindex $verdicts end]
    if {$last eq ""} {
        lappend problems "no bench verdict"
    } elseif {$last ne "BENCH PASS" || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
        lappend problems "bench FAIL"
    }

    set cycles {}
    set differences 0
    foreach clock {clk hclk} {
        set line [lsearch -inline -glob $lines "LOCKSTEP $clock: *"]
        if {![regexp {^LOCKSTEP \S+: (\d+) cycles of (\d+) ports compared, (\d+) differences$} $line \
                - count ports found]} {
            lappend problems "no $clock count"
            lappend cycles 0
            continue
        }
        lappend cycles $count
        if {$count == 0 || $ports == 0} {
            lappend problems "no $clock comparison"
        }
        if {$found > 0} {
            lappend problems "$found differences on $clock"
            incr differences $found
        }
    }
    set first {}
    foreach line [lrange [lsearch -all -inline -glob $lines "*lockstep difference on*"] 0 2] {
        regexp {lockstep difference on .*} $line line
        lappend first $line
    }
    return [list $problems $cycles $differences $first]
}

# Start one bench run in the background
proc start {index} {
    global runs work file_list period timeout channels logs outputs started timers
    set entry [lindex $runs $index]
    set logs($index) [file join $work [string map {+ "" " " _ = -} $entry].log]
    set outputs($index) [open $logs($index) w]
    set command [concat $::env(LOCKSTEP_SIM) [list $file_list] $entry [list +period_ns=$period]]
    set started($index) [clock milliseconds]
    if {[catch {open |[concat $command [list 2>@1]] r} channel]} {
        close $outputs($index)
        after idle [list finish $index "could not start: $channel"]
        return
    }
    set channels($index) $channel
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $index]
    set timers($index) [after [expr {$timeout * 1000}] [list time_out $index]]
}

# End a run that takes too long
# The channel is closed without waiting for its end of file, which a process that the
# simulator left behind could hold back.
proc time_out {index} {
    global channels outputs timeout
    set channel $channels($index)
    foreach process [pid $channel] {
        catch {exec kill -KILL $process}
    }
    fileevent $channel readable {}
    catch {puts -nonewline $outputs($index) [read $channel]}
    close $outputs($index)
    catch {close $channel}
    finish $index "timed out after $timeout s"
}

# Take the exit status of a run that ended
proc collect {index} {
    global channels outputs timers
    set channel $channels($index)
    puts -nonewline $outputs($index) [read $channel]
    if {![eof $channel]} {
        return
    }
    close $outputs($index)
    after cancel $timers($index)
    fconfigure $channel -blocking 1
    set ending "exit 0"
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        switch -- [lindex $code 0] {
            CHILDSTATUS { set ending "exit [lindex $code 2]" }
            CHILDKILLED { set ending "killed by [lindex $code 2]" }
            default     { set ending "ended with $message" }
        }
    }
    finish $index $ending
}

# Report a finished run and start the next
proc finish {index ending} {
    global runs logs started next active results
    set seconds [format %.1f [expr {([clock milliseconds] - $started($index)) / 1000.0}]]
    set entry [lindex $runs $index]
    set results($index) [judge $logs($index) $ending]
    lassign $results($index) problems cycles differences first
    lassign $cycles core fabric
    if {[llength $problems] == 0} {
        puts "  $entry: pass, $core clk and $fabric hclk cycles compared ($seconds s)"
    } else {
        puts "  $entry: FAIL, [join $problems {, }] ($seconds s, log $logs($index))"
        foreach line $first {
            puts "    $line"
        }
    }
    incr active -1
    if {$next < [llength $runs]} {
        incr active
        start $next
        incr next
    } elseif {$active == 0} {
        set ::done 1
    }
}

# Run the bench runs, a few at a time
# The bench reads its cases from tests/cases, so every run starts in the repository.
cd $root
puts "running [llength $runs] bench runs, $jobs at a time, in $work"
set wall [clock milliseconds]
set active 0
set next 0
while {$next < [llength $runs] && $active < $jobs} {
    incr active
    start $next
    incr next
}
if {$active > 0} {
    vwait done
}
set seconds [format %.0f [expr {([clock milliseconds] - $wall) / 1000.0}]]

# Sum up
set passed 0
set failed 0
set differing 0
set core_total 0
set fabric_total 0
for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign $results($index) problems cycles differences
    if {[llength $problems] == 0} {
        incr passed
    } else {
        incr failed
    }
    if {$differences > 0} {
        incr differing
    }
    incr core_total [lindex $cycles 0]
    incr fabric_total [lindex $cycles 1]
}
puts "$core_total clk and $fabric_total hclk cycles compared in $seconds s"
puts "[llength $runs] runs, $passed passed, $failed failed, $differing with differences"
if {$failed > 0 || $passed != [llength $runs]} {
    puts "LOCKSTEP FAIL"
    exit 1
}
puts "LOCKSTEP PASS"
