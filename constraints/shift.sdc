# Scan shift mode constraints

# Clocks
# In test mode the clock mux hands clk to the fabric flops, so hclk reaches no register here.
# It keeps its definition so that the mux input and the port stay clocked at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Hold test_mode at 1, so that every flop shifts on clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Every port against the shift clock
set shift_clock [at_mean_arrival clk]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk hclk test_mode}]]
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_input_delay {*}$shift_clock -max 1250 $data_inputs
set_output_delay {*}$shift_clock -min 0 [all_outputs]
set_output_delay {*}$shift_clock -max 1250 [all_outputs]
