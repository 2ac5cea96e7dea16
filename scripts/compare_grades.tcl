# Compare the functional constraints of the two speed grades
#
# The 1.5 GHz and 1.6 GHz grades share constraints/func.sdc, which takes the
# core period from CORE_PERIOD_PS. They may differ in the core clock's period
# and waveform and in the bounds of one core period (set_max_delay), and in
# nothing else: the port budgets are absolute times.
#
# Two modes:
#   openroad -no_splash -exit scripts/compare_grades.tcl
#       with GRADE_MODE=write, GRADE_DEF (a placed or routed DEF, so that the
#       scan bounds apply), GRADE_SDC, CORE_PERIOD_PS and GRADE_OUT: reads the
#       design and the SDC and writes the constraints as the timer holds them.
#   tclsh scripts/compare_grades.tcl SDC_A PERIOD_A SDC_B PERIOD_B
#       compares two written files; exits 1 on any difference but the allowed
#       ones, or when either file lacks the core clock at its period or any
#       bound of one period. The timer writes the five bounds of func.sdc as
#       four commands: the resets and scan_in share one.

proc fail {text} {
    puts "GRADES FAIL: $text"
    exit 1
}

if {[info exists ::env(GRADE_MODE)] && $::env(GRADE_MODE) eq "write"} {
    foreach name {FLOW_HOME GRADE_DEF GRADE_SDC GRADE_OUT CORE_PERIOD_PS} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    source [file join [file dirname [info script]] handoff common.tcl]
    foreach lef [kit_lefs] { read_lef $lef }
    read_corner_libraries SS
    read_def $::env(GRADE_DEF)
    read_sdc $::env(GRADE_SDC)
    write_sdc -no_timestamp $::env(GRADE_OUT)
    puts "Grades: wrote the constraints at $::env(CORE_PERIOD_PS) ps to $::env(GRADE_OUT)"
    exit 0
}

if {$argc != 4} {
    fail "usage: tclsh compare_grades.tcl SDC_A PERIOD_A SDC_B PERIOD_B"
}
lassign $argv file_a period_a file_b period_b

# Read a written SDC into logical lines, with the allowed differences replaced
# by a placeholder, and count the places where the period stood.
proc normalize {file period} {
    if {![file readable $file]} { fail "$file is missing" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    # Join continued lines
    regsub -all {\\\n\s*} $text { } text
    set lines {}
    set clocks 0
    set bounds 0
    set value [format %.4f $period]
    set half [format %.4f [expr {$period / 2.0}]]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^create_clock -name clk } $line]} {
            set before $line
            set line [string map [list "-period $value " "-period PERIOD " "\{0.0000 $half\}" "\{0.0000 HALF\}"] $line]
            if {[string first PERIOD $line] < 0 || ([string first -waveform $line] >= 0 && [string first HALF $line] < 0)} {
                fail "$file: the core clock is not at $period ps: $before"
            }
            incr clocks
        } elseif {[regexp {^set_max_delay .* ([0-9.]+)$} $line -> delay]} {
            # The timer writes the value last, and joins bounds of one value
            # and kind (both resets and scan_in) into one command.
            if {$delay == $period} {
                regsub { [0-9.]+$} $line { PERIOD} line
                incr bounds
            }
        }
        lappend lines $line
    }
    if {$clocks != 1} { fail "$file: $clocks definitions of clk, not one" }
    if {$bounds == 0} { fail "$file: no bound of one core period ($period ps)" }
    return [list $lines $bounds]
}

lassign [normalize $file_a $period_a] lines_a bounds_a
lassign [normalize $file_b $period_b] lines_b bounds_b
puts "Grades: $file_a at $period_a ps, [llength $lines_a] constraints; $file_b at $period_b ps, [llength $lines_b] constraints"
puts "Grades: the clock clk and $bounds_a and $bounds_b set_max_delay commands of one period follow the period"

set only_a {}
set only_b {}
foreach line $lines_a { if {$line ni $lines_b} { lappend only_a $line } }
foreach line $lines_b { if {$line ni $lines_a} { lappend only_b $line } }
if {[llength $lines_a] != [llength $lines_b] || [llength $only_a] || [llength $only_b]} {
    foreach line [lrange $only_a 0 9] { puts "only at $period_a ps: $line" }
    foreach line [lrange $only_b 0 9] { puts "only at $period_b ps: $line" }
    fail "[llength $only_a] constraints only at $period_a ps and [llength $only_b] only at $period_b ps"
}
puts "GRADES PASS: the grades differ in the core period and its five bounds alone"
