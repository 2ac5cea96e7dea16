# Simulator settings

# Four-state simulation for the reset check
FOUR_STATE_SIM := poppy sim --timescale 1ns/1ps --top saltpan_xcheck_tb -f
export FOUR_STATE_SIM

.PHONY: bench-sim

# Bench runs in poppy, next to signoff's Verilator runs
bench-sim:
	tclsh tools/run_bench_sim.tcl
