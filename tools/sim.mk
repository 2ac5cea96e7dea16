# Simulator settings

# Four-state simulation for the reset check
FOUR_STATE_SIM := poppy sim --timescale 1ns/1ps --top saltpan_xcheck_tb -f
export FOUR_STATE_SIM

# Four-state simulation for the lockstep check, up to four runs of three threads
LOCKSTEP_SIM := poppy sim --timescale 1ns/1ps --threads 3 --build-threads 3 --top saltpan_vrc_tb -f
export LOCKSTEP_SIM

# Four-state simulation for the reset write check, one run at a time on three threads
# Specify blocks are off, so that a netlist runs untimed with the kit's cell models.
RESET_WRITE_SIM := poppy sim --timescale 1ns/1ps --threads 3 --build-threads 3 -nospecify --top saltpan_reset_write_tb -f
export RESET_WRITE_SIM

# Simulation of the AHB crossing's wait states
WAIT_STATES_SIM := poppy sim --timescale 1ns/1ps --threads 3 --build-threads 3 --top saltpan_wait_tb -f
export WAIT_STATES_SIM

.PHONY: bench-sim

# Bench runs in poppy, next to signoff's Verilator runs
bench-sim:
	tclsh tools/run_bench_sim.tcl
