# Functional mode constraints

# Core clock period in ps
# One value sets the speed grade: 667 for 1.5 GHz, 625 for 1.6 GHz. The core clock
# and every bound below that is one core period follow it; the port budgets are
# absolute times and stay as they are in both grades. The sign-off configurations
# and the build give it as the variable CORE_PERIOD_PS.
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) ni {667 625}} {
    error "func.sdc: CORE_PERIOD_PS must be 667 (1.5 GHz) or 625 (1.6 GHz)"
}
set core_period $::env(CORE_PERIOD_PS)

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry a 10% derate in its place.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Test controls
# Hold test_mode at 0, so that the fabric clock reaches the AHB slave and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0, so that the clock gates follow their enables and the flops load functional data.
set_case_analysis 0 [get_ports scan_en]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Voxel stream
set core_clock [at_mean_arrival clk]
set voxel_inputs [get_ports {vox_valid vox_data[*]}]
set_input_delay {*}$core_clock -min 0 $voxel_inputs
set_input_delay {*}$core_clock -max 300 $voxel_inputs
set_output_delay {*}$core_clock -min 0 [get_ports vox_ready]
set_output_delay {*}$core_clock -max 300 [get_ports vox_ready]

# Pixel stream
set pixel_outputs [get_ports {pix_valid pix_last pix_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports pix_ready]
set_input_delay {*}$core_clock -max 267 [get_ports pix_ready]
set_output_delay {*}$core_clock -min 0 $pixel_outputs
set_output_delay {*}$core_clock -max 267 $pixel_outputs

# AHB-Lite slave
set fabric_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -min 0 $bus_inputs
set_input_delay {*}$fabric_clock -max 1250 $bus_inputs
set_output_delay {*}$fabric_clock -min 0 $bus_outputs
set_output_delay {*}$fabric_clock -max 1250 $bus_outputs

# Scan ports
# The flow swaps in scan flops and stitches the chains after placement, and only then do the
# scan ports reach a flop, so their bounds apply once scan flops are present.
if {[llength [get_pins -quiet -hierarchical */SI]] > 0} {
    # Bound scan_in as an asynchronous input, since it is static while scan_en is 0 and heads chains on either clock.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
    # Drop hold on scan_in, whose data no flop takes while scan_en is 0.
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # Bound scan_out without a clock, since here it only shows the last flop of a chain on either clock.
    set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
    # Drop hold on scan_out, which carries no functional data.
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Resets
# Bound both asynchronous resets instead of timing them to a clock, as each is released through its own synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n hresetn}]
# Drop hold on the resets, since assertion is asynchronous and release is resynchronized.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock domain crossings
# Bound fabric-to-core paths to one core period, so that the held AHB words settle before the synchronized request that qualifies them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# Bound core-to-fabric paths to one core period, so that the held response settles before the synchronized acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# Drop hold from fabric to core, because the clocks are unrelated and two-flop synchronizers take any arrival.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Drop hold from core to fabric for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
