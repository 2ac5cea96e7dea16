# Proof of the y and z tap copies against release 1.2

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set here [file join $root tests formal]
set verdict "COPY PROOF"

proc fail {message} {
    puts "error: $message"
    puts "$::verdict FAIL"
    exit 1
}

# Read the arguments
set faults 1
set lanes 4
set jobs 4
set timeout 600
while {[llength $argv] > 0} {
    set argv [lassign $argv option]
    switch -- $option {
        -no-faults { set faults 0 }
        -lanes     { set argv [lassign $argv lanes] }
        -jobs      { set argv [lassign $argv jobs] }
        -timeout   { set argv [lassign $argv timeout] }
        default    { fail "unknown option $option" }
    }
}
if {$lanes ni {2 4 8}} {
    fail "-lanes takes 2, 4 or 8"
}
if {![string is integer -strict $jobs] || $jobs < 1 || $jobs > 4} {
    fail "-jobs takes 1 to 4"
}
if {![string is integer -strict $timeout] || $timeout < 1} {
    fail "-timeout takes seconds"
}

# Check the tools
foreach tool {sby yosys yosys-abc yices-smt2 pgrep} {
    if {[auto_execok $tool] eq ""} {
        fail "no $tool on PATH"
    }
}
set cells [file join $root tests models asap7_cells.v]
set shared [list \
    $cells \
    [file join $root rtl clock_gate.sv] \
    [file join $root rtl vox_ingress.sv] \
    [file join $root rtl stage_control.sv]]
set properties [list \
    [file join $here copy_properties.sv] \
    [file join $here copy_miter.sv]]
foreach path [concat $shared $properties] {
    if {![file exists $path]} {
        fail "no $path"
    }
}
if {[catch {exec yosys -q -p "read_slang [lrange $shared 0 1]" 2>@1} message]} {
    fail "yosys could not read the clock gate with read_slang: $message"
}

# Give every run a short TMPDIR
# ABC can hang where TMPDIR is long and TERM is unset or dumb.
set ::env(TMPDIR) /tmp

set work [file join $root build formal]
file delete -force $work
file mkdir $work

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Copy the reference generator with its modules renamed
set reference [file join $root tests lockstep reference pos_weight_gen.sv]
if {![file exists $reference]} {
    fail "no reference generator $reference"
}
set text [read_text $reference]
set names {}
foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    lappend names $name
}
if {$names ne {pos_weight_gen}} {
    fail "the reference generator declares [list $names], not pos_weight_gen alone"
}
regsub -all {\mpos_weight_gen\M} $text reference_pos_weight_gen text
set reference_copy [file join $work reference reference_pos_weight_gen.sv]
write_text $reference_copy $text
puts "reference: release 1.2's generator as reference_pos_weight_gen"

# Write the faulty copies of the generator
# Each pattern must match exactly once in rtl/pos_weight_gen.sv.
set generator [file join $root rtl pos_weight_gen.sv]
if {![file exists $generator]} {
    fail "no $generator"
}
set faulty {
    y_index   {(y_copy_enable <= )y_index_s\[4\] != y_index_s\[5\] \|\| }
              {\1}
              "y_copy_enable without its index term"
    y_section {(y_copy_enable <= [^;]*) \|\| !running;}
              {\1;}
              "y_copy_enable without its out-of-section term"
    y_write   {(y_copy_enable <= [^;]*) \|\| \(table_write && table_select == 2'd1\)}
              {\1}
              "y_copy_enable without its table-write term"
    z_write   {(z_copy_enable <= [^;]*) \|\| \(table_write && table_select\[1\]\)}
              {\1}
              "z_copy_enable without its table-write term"
    z_index   {(z_copy_enable <= )z_index_s\[11\] != z_index_s\[12\] \|\| }
              {\1}
              "z_copy_enable without its index term"
}
set copies [dict create]
if {$faults} {
    set text [read_text $generator]
    foreach {name pattern replacement description} $faulty {
        set changed $text
        if {[regsub -all $pattern $text $replacement changed] != 1} {
            fail "the change '$description' does not match exactly once in $generator"
        }
        set path [file join $work faults $name pos_weight_gen.sv]
        write_text $path $changed
        dict set copies $name [list $path $description]
        puts "fault $name: $description"
    }
}

# List the runs
# A proof runs k-induction with the lemmas. A faulty copy that must
# fail runs a bounded search without the lemmas, so that its counterexample
# breaks the property itself, and it checks only the copies of its own enable.
set runs {}
lappend runs [list rtl_y $generator "y copies of rtl/" y prove]
lappend runs [list rtl_z $generator "z copies of rtl/" z prove]
if {$faults} {
    lassign [dict get $copies y_write] path description
    lappend runs [list y_write $path $description y prove]
    lassign [dict get $copies z_write] path description
    lappend runs [list z_write $path $description z prove]
    foreach {name side} {y_index y y_section y z_index z} {
        lassign [dict get $copies $name] path description
        lappend runs [list $name $path $description $side fail]
    }
}

# Write the job file of one run
proc write_job {name generator side expect} {
    global work reference_copy shared properties lanes
    if {$expect eq "prove"} {
        set mode prove
        set depth 2
        set engine "smtbmc --nopresat yices"
        set lemmas 1
    } else {
        set mode bmc
        set depth 40
        set engine "abc bmc3"
        set lemmas 0
    }
    set check_y [expr {$side eq "y"}]
    set check_z [expr {$side eq "z"}]
    set sources [concat $shared [list $generator $reference_copy] $properties]
    set tails {}
    foreach path $sources {
        lappend tails [file tail $path]
    }
    set job [file join $work $name.sby]
    write_text $job [join [list \
        {[options]} \
        "mode $mode" \
        "multiclock on" \
        "depth $depth" \
        "" \
        {[engines]} \
        $engine \
        "" \
        {[script]} \
        "read_slang -j 1 --no-implicit-memories --top copy_miter -G LANES=$lanes -G CHECK_Y=$check_y -G CHECK_Z=$check_z -G LEMMAS=$lemmas [join $tails]" \
        "prep -top copy_miter" \
        "" \
        {[files]} \
        {*}$sources \
        ""] \n]
    return $job
}

# Judge one run from its log
# Gives the outcome, the failed assertions and a note. A proof that is not
# closed, by a time-out or an induction that fails, is UNDECIDED.
proc judge {log ending expect} {
    set text [read_text $log]
    if {![regexp -line {DONE \((\w+), rc=(\d+)\)\s*$} $text - status code]} {
        return [list UNDECIDED {} "no result line, $ending"]
    }
    switch -- $status {
        PASS {
            if {$ending ne "exit 0"} {
                return [list UNDECIDED {} "PASS with $ending"]
            }
            if {$expect eq "fail"} {
                return [list HELD {} "no counterexample"]
            }
            if {![regexp -line {successful proof by k-induction} $text]} {
                return [list UNDECIDED {} "PASS without a proof by k-induction"]
            }
            return [list PROVED {} "by k-induction"]
        }
        FAIL {
            set broken {}
            set notes {}
            foreach {- path step} [regexp -all -inline -line \
                    {failed assertion copy_miter\.(\S+) at \S+ step (\d+)} $text] {
                set name [lindex [split $path .] end]
                lappend broken $name
                lappend notes "$name broken at step $step"
            }
            if {[llength $broken] == 0} {
                return [list UNDECIDED {} "FAIL with no failed assertion named"]
            }
            return [list FAILED $broken [join $notes {, }]]
        }
        default {
            return [list UNDECIDED {} "$status, rc $code"]
        }
    }
}

# Start one run in the background
proc start {index} {
    global runs work timeout channels outputs logs started timers
    lassign [lindex $runs $index] name generator description side expect
    set job [write_job $name $generator $side $expect]
    set logs($index) [file join $work $name.log]
    set outputs($index) [open $logs($index) w]
    puts "start $name: $description, expected [expr {$expect eq {prove} ? {to prove} : {to fail}}]"
    set started($index) [clock milliseconds]
    if {[catch {open |[list sby -j 1 -f $job 2>@1] r} channel]} {
        close $outputs($index)
        after idle [list finish $index "could not start: $channel"]
        return
    }
    set channels($index) $channel
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $index]
    set timers($index) [after [expr {$timeout * 1000}] [list time_out $index]]
}

# List the processes under one process
proc descendants {process} {
    if {[catch {exec pgrep -P $process} children]} {
        return {}
    }
    set found {}
    foreach child $children {
        lappend found $child {*}[descendants $child]
    }
    return $found
}

# End a run that takes too long
# sby puts each tool in a process group of its own, so the tree under it is
# stopped, listed and killed process by process.
proc time_out {index} {
    global channels outputs timeout
    set channel $channels($index)
    set processes {}
    foreach process [pid $channel] {
        catch {exec kill -STOP $process}
        lappend processes $process {*}[descendants $process]
    }
    foreach process $processes {
        catch {exec kill -KILL $process}
    }
    fileevent $channel readable {}
    catch {puts -nonewline $outputs($index) [read $channel]}
    close $outputs($index)
    catch {close $channel}
    finish $index "timed out after $timeout s"
}

# Take the output and exit status of a run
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
    global runs logs started results next active
    lassign [lindex $runs $index] name generator description side expect
    set seconds [format %.0f [expr {([clock milliseconds] - $started($index)) / 1000.0}]]
    lassign [judge $logs($index) $ending $expect] outcome broken note
    set wanted [expr {$expect eq "prove" ? "PROVED" : "FAILED"}]
    set state fail
    if {$expect eq "prove" && $outcome eq "PROVED"} {
        set state pass
    }
    if {$expect eq "fail" && $outcome eq "FAILED" && "${side}_taps_read" in $broken} {
        set state pass
    }
    set results($index) [list $state $outcome $note $seconds]
    if {$state eq "pass"} {
        puts "done $name: $outcome, $note, $seconds s, as expected"
    } elseif {$expect eq "fail"} {
        puts "done $name: $outcome, $note, $seconds s, expected ${side}_taps_read to fail (log $logs($index))"
    } else {
        puts "done $name: $outcome, $note, $seconds s, expected $wanted (log $logs($index))"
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

# Run the jobs, a few at a time
puts "running [llength $runs] jobs at LANES = $lanes, $jobs at a time, in $work"
cd $work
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
puts ""
puts [format "%-10s %-48s %-9s %-9s %s" run "copy under proof" expected outcome seconds]
set passed 0
set failed 0
for {set index 0} {$index < [llength $runs]} {incr index} {
    lassign [lindex $runs $index] name generator description side expect
    lassign $results($index) state outcome note run_seconds
    set wanted [expr {$expect eq "prove" ? "PROVED" : "FAILED"}]
    puts [format "%-10s %-48s %-9s %-9s %s" $name $description $wanted $outcome $run_seconds]
    if {$state eq "pass"} {
        incr passed
    } else {
        incr failed
    }
}
puts "all runs ended in $seconds s"
puts "$passed passed, $failed failed"
if {$failed > 0 || $passed != [llength $runs]} {
    puts "$verdict FAIL"
    exit 1
}
puts "$verdict PASS"
