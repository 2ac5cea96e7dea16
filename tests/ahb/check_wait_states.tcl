# Wait states of the AHB crossing at both periods

package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
set most 5
set late_most 8
set fewest 4
foreach {option value} $argv {
    switch -- $option {
        -most      { set most $value }
        -late-most { set late_most $value }
        -fewest    { set fewest $value }
        default    { puts "WAIT STATES FAIL: unknown option $option"; exit 1 }
    }
}

proc fail {message} {
    puts "wait states: $message"
    puts "WAIT STATES FAIL"
    exit 1
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Take the AHB slave's files from the design description
set design [json::json2dict [read_text [file join $root design.json]]]
set names {clock_gate.sv clock_mux.sv reset_sync.sv sync_2ff.sv ahb_regs_fabric.sv ahb_regs_core.sv ahb_regs.sv}
set sources {}
foreach name $names {
    set path [lsearch -inline -glob [dict get $design files] "*/$name"]
    if {$path eq ""} {
        fail "design.json lists no $name"
    }
    lappend sources [file join $root $path]
}
set work [file join $root build bench wait_states]
file delete -force $work
file mkdir $work

# Write a copy of the synchronizer with a third stage
# It stands for a synchronizer that resolves one edge late, in every crossing at once.
set text [read_text [file join $root rtl sync_2ff.sv]]
set count 0
incr count [regsub {logic \[WIDTH-1:0\] first_stage;} $text {logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] middle_stage;} text]
incr count [regsub {first_stage <= '0;} $text {first_stage <= '0;
      middle_stage <= '0;} text]
incr count [regsub {q <= first_stage;} $text {middle_stage <= first_stage;
      q <= middle_stage;} text]
if {$count != 3} {
    fail "the synchronizer no longer has the form that the three-stage copy is written from"
}
set late_sync [file join $work sync_3ff.sv]
write_text $late_sync $text

# Take the simulator command from the tool settings
# WAIT_STATES_SIM runs the simulator with saltpan_wait_tb as its top. The file list follows it,
# and then the plusargs.
if {![info exists ::env(WAIT_STATES_SIM)] || $::env(WAIT_STATES_SIM) eq ""} {
    fail "WAIT_STATES_SIM names no simulator command"
}

# Write the file list of both forms
set models [file join $root tests models asap7_cells.v]
set bench [file join $root tests ahb saltpan_wait_tb.sv]
foreach form {first late} {
    set files $sources
    if {$form eq "late"} {
        set files [lreplace $files 3 3 $late_sync]
    }
    write_text [file join $work files_$form.f] "[join [concat [list $bench] $files [list $models]] \n]\n"
}

# Run each form at both periods and six clock phases
set failures 0
foreach form {first late} {
    set low 1000
    set high 0
    set total 0
    foreach period {0.667 0.625} {
        foreach offset {0.0 0.1 0.2 0.3 0.4 0.5} {
            set log [file join $work ${form}_${period}_$offset.log]
            puts "wait states: $form form at $period ns, clk offset $offset ns"
            if {[catch {exec timeout 300 {*}$::env(WAIT_STATES_SIM) [file join $work files_$form.f] +period_ns=$period +offset_ns=$offset > $log 2>@1}]} {
                fail "the $form run at $period ns and offset $offset failed, see $log"
            }
            set lines [lsearch -all -inline -glob [split [read_text $log] \n] "WAIT STATES period*"]
            if {[llength $lines] != 1 || ![regexp {fewest (\d+) most (\d+) transfers (\d+) errors (\d+)} [lindex $lines 0] - lo hi transfers errors]} {
                fail "no result line in $log"
            }
            if {$transfers != 1000 || $errors != 0} {
                puts "wait states: $form at $period ns, offset $offset: $transfers transfers, $errors errors"
                incr failures
            }
            incr total $transfers
            set low [expr {min($low, $lo)}]
            set high [expr {max($high, $hi)}]
        }
    }
    set bound [expr {$form eq "first" ? $most : $late_most}]
    puts "wait states: $form form, $total transfers: $low to $high cycles, allowed $fewest to $bound"
    if {$low < $fewest || $high > $bound} {
        incr failures
    }
}
if {$failures} {
    fail "$failures of the checks outside the bounds"
}
puts "WAIT STATES PASS"
