# Synthesis of saltpan_vrc

lassign $argv out_dir
set sources [lrange $argv 1 end]
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 8

# Slow corner libraries, LVT first, SRAM last
set liberty_files {}
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend liberty_files [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend liberty_files $lib_dir/fakeram_256x128.lib
foreach liberty $liberty_files {
    read_liberty $liberty
}

# List the libraries for the equivalence check
set listing [open $out_dir/liberty.txt w]
puts $listing [join $liberty_files \n]
close $listing

# Bar cells
# DFFHQx4 has no scan twin. Flops stay LVT, and the kit's small drive strengths and
# inferred clock gates stay out as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFF*_ASAP7_75t_SL}

# Keep registers
# Per-lane and per-channel copies of weights, phases, levels and valid flags are equal by design
# and must each keep their flop, so no register is merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Tie and port cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Read the design
read_rtl -top saltpan_vrc {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Keep the clock cells
# The clock mux and the clock gates are placed by hand on the clock paths, so they keep their form.
set clock_cells [get_cells -hierarchical -filter "ref_name =~ ICGx1_ASAP7_75t_L || ref_name =~ AO22x2_ASAP7_75t_L || ref_name =~ INVx1_ASAP7_75t_L"]
puts "Keeping [llength $clock_cells] placed clock cells"
set_dont_touch $clock_cells

# Leave room for layout
# Data paths are timed at a 10% late derate, 5% over sign-off, so that placement and routing keep some slack.
set_timing_derate -late -cell_delay 1.10

# Count port budgets from the register clock edge
# Sign-off times port budgets from the mean arrival of the built tree, so the tree estimate is set to zero.
set_layout_estimate -figures {latency 0 latency_growth 0}

# Synthesize
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/saltpan_vrc.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 > $out_dir/paths.txt

# Count cells
set total 0
set flops 0
set buffers 0
set inverters 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram_* $master]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    if {[get_property $cell is_inverter]} {
        incr inverters
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "cells_without_buffers [expr {$total - $buffers}]"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
puts $summary "inverters $inverters"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_percent [format %.1f [expr {100.0 * $slvt / max($total, 1)}]]"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
close $summary
puts "Cells $total, flops $flops, buffers $buffers, cell area [format %.1f $area] um2, $macros macros"
