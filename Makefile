# Saltpan-VRC build

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := synth

# Content stamps
# A stamp is rewritten only when the listed files' contents change, so a stage
# that depends on it is redone on a real change and never on a new date alone.
STAMP_DIR := build/stamps
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Speed grade
# The core period in ps that constraints/func.sdc reads. The build closes the
# 1.6 GHz grade, and the same layout signs off at 667 ps for the 1.5 GHz grade.
# The period's own stamp file makes a new value redo synthesis and layout.
CORE_PERIOD_PS ?= 625
export CORE_PERIOD_PS
CORE_PERIOD_FILE := $(STAMP_DIR)/core_period.txt
$(CORE_PERIOD_FILE): FORCE
	@mkdir -p $(STAMP_DIR)
	@echo "$(CORE_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: core period $(CORE_PERIOD_PS) ps"; fi

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include mk/checks.mk
include mk/handoff.mk

.PHONY: ci model function latency lanes ahb-624 reset-write reset-write-selftest reset-write-netlist ahb-wait-states xcheck lockstep lockstep-selftest copy-proof copy-proof-rtl sections-wrap power-split placed-checks routed-checks signoff handoff stage-report

# Model unit test and vector regeneration
model:
	$(MAKE) -C model test cases

# Lock, design, bench, mutants and coverage through the sign-off command, and
# the lock, design and bench checks of the 1.6 GHz grade, whose bench runs at 625 ps
FUNCTION_JOBS := 6
function:
	signoff lock
	signoff run signoff/saltpan_vrc.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_JOBS) --out build/signoff-function
	signoff run signoff/saltpan_vrc_1g6.toml --only lock,design,bench -j $(FUNCTION_JOBS) --out build/signoff-function-1g6

# Project checks on the RTL
latency:
	tclsh tests/latency/check_latency.tcl

lanes:
	tclsh tests/lanes/check_lanes.tcl

xcheck:
	tclsh tests/xcheck/check_xcheck.tcl

# Outputs of rtl/ against release 1.2's RTL in every cycle of every bench run,
# and the same check on a copy with one clock gate's enable changed, which must fail
lockstep:
	tclsh tests/lockstep/check_lockstep.tcl

lockstep-selftest:
	tclsh tests/lockstep/check_lockstep.tcl -selftest

# y and z tap copies of rtl/ proved equal to release 1.2's wherever a beat reads
# them, and the same proof on faulty copies of their enables, three of which must fail
copy-proof:
	tclsh tests/formal/check_copy_proof.tcl

copy-proof-rtl:
	tclsh tests/formal/check_copy_proof.tcl -no-faults

# The bench's ahb run at 624 ps on the RTL and the final netlist, beside its
# listed miss at 625 ps, where the RTL's run must still fail
ahb-624:
	tclsh tests/ahb/check_ahb.tcl -pass 0.624 -fail 0.625
	tclsh tests/ahb/check_ahb.tcl -netlist $(LAYOUT_RESULTS)/6_final.v $(addprefix -cells ,$(FINAL_CELLS)) -pass 0.624

# Table writes around core reset pulses at both periods, on the RTL at LANES 2, 4
# and 8, on a copy with the ready chain of the fabric half left out of the core
# reset, where every run must fail, and on the final netlist
reset-write:
	tclsh tests/reset_write/check_reset_write.tcl -lanes 2 -lanes 4 -lanes 8

reset-write-selftest:
	tclsh tests/reset_write/check_reset_write.tcl -lanes 4 -patch tests/reset_write/stale_ready.patch -expect fail

reset-write-netlist:
	tclsh tests/reset_write/check_reset_write.tcl -netlist $(LAYOUT_RESULTS)/6_final.v $(addprefix -cells ,$(FINAL_CELLS))

# Wait states of the AHB crossing at both periods, with two-flop synchronizers
# and with a third stage in each, which stands for one that resolves late
ahb-wait-states:
	tclsh tests/ahb/check_wait_states.tcl

# SECTIONS wrap, too long for the sign-off command's bench runs
sections-wrap:
	tests/wrap/check_wrap.sh design.json

# Power split of a whole sign-off run by component and threshold voltage
POWER_RUN ?= build/signoff-release
power-split:
	tclsh scripts/power_split.tcl $(POWER_RUN)

# Checks on the placed design
PLACED_STAGE := 3_place
placed-checks: place
	$(MAKE) check-floorplan
	$(MAKE) early EARLY_DESIGN=$(LAYOUT_RESULTS)/$(PLACED_STAGE).def
	$(MAKE) layout-netlist LAYOUT_STAGE=$(PLACED_STAGE)
	$(MAKE) layout-checks CHECK_STAGE=$(PLACED_STAGE)

# Route in detail, which fails on a router violation, an unrouted net or a
# negative slack, check the final DEF against the floorplan and scan targets and
# the early constraint checks, and prove the final netlist equal to the RTL
FINAL_DEF := $(LAYOUT_WORK)/final.def
routed-checks: finish
	$(MAKE) check-floorplan-final
	$(MAKE) early EARLY_DESIGN=$(FINAL_DEF) EARLY_DIR=build/signoff-early-final
	$(MAKE) check-scan CHECK_STAGE=6_final
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_RESULTS)/6_final.v EQ_DIR=build/eq-final

# Everything that runs on each landing
# The proof against release 1.2 takes the RTL with the tap copies loaded on
# every edge; the property proof and the lockstep check cover the copies.
# The sign-off command's function checks and the lane-count builds run beside
# the layout, and the early check beside the scan and equivalence checks. Each
# writes a folder of its own, and the log of each one in the background is
# printed when it ends.
CI_LOGS := build/logs
ci: model latency xcheck reset-write reset-write-selftest ahb-wait-states lockstep lockstep-selftest copy-proof
	@mkdir -p $(CI_LOGS)
	@$(MAKE) function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) lanes > $(CI_LOGS)/lanes.log 2>&1 & lanes=$$!; \
	failed=""; \
	$(MAKE) synth finish check-floorplan-final || failed="$$failed layout"; \
	$(MAKE) grade-check-selftest || failed="$$failed grades"; \
	wait $$function || failed="$$failed function"; \
	cat $(CI_LOGS)/function.log; \
	wait $$lanes || failed="$$failed lanes"; \
	cat $(CI_LOGS)/lanes.log; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi
	@$(MAKE) early EARLY_DESIGN=$(FINAL_DEF) EARLY_DIR=build/signoff-early-final \
		> $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	failed=""; \
	$(MAKE) check-scan CHECK_STAGE=6_final || failed="$$failed scan"; \
	$(MAKE) ahb-624 > $(CI_LOGS)/ahb.log 2>&1 & ahb=$$!; \
	$(MAKE) reset-write-netlist || failed="$$failed reset-write-netlist"; \
	$(MAKE) equivalence EQ_NETLIST=$(LAYOUT_RESULTS)/6_final.v EQ_DIR=build/eq-final || failed="$$failed equivalence"; \
	$(MAKE) equivalence-release || failed="$$failed equivalence-release"; \
	wait $$early || failed="$$failed early"; \
	cat $(CI_LOGS)/early.log; \
	wait $$ahb || failed="$$failed ahb"; \
	cat $(CI_LOGS)/ahb.log; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi
	@echo "ci: all checks passed"

# Sign-off from a clean checkout: layout to GDS, the sign-off command and the
# project's checks on the final design
# Both grades run side by side on four threads each (one whole run, with other
# jobs beside it, kept the machine under 19 GB), and each --record rewrites its
# own rows of runs/signoff.csv, which must then hold both. The project's layout
# checks run at 625 ps on the 1.6 GHz run's extraction.
SIGNOFF_OUT := build/signoff/saltpan_vrc
SIGNOFF_OUT_1G6 := build/signoff/saltpan_vrc_1g6
FINAL_CELLS := build/checks/scan/cells.v tests/models/asap7_cells.v tests/models/asap7_scan_cells.v
signoff: synth finish
	@mkdir -p build/logs; failed=""; \
	signoff run signoff/saltpan_vrc_1g6.toml -j 4 --record --out $(SIGNOFF_OUT_1G6) > build/logs/signoff_1g6.log 2>&1 & fast=$$!; \
	signoff run signoff/saltpan_vrc.toml -j 4 --record --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	wait $$fast || failed="$$failed signoff-1g6"; \
	cat build/logs/signoff_1g6.log; \
	for name in saltpan_vrc saltpan_vrc_1g6; do \
		grep -q "^$$name," runs/signoff.csv || { echo "signoff: runs/signoff.csv has no row of $$name"; failed="$$failed record-$$name"; }; \
	done; \
	$(MAKE) check-floorplan-final || failed="$$failed floorplan"; \
	$(MAKE) grade-check-selftest || failed="$$failed grades"; \
	$(MAKE) layout-checks CHECK_STAGE=6_final CHECK_SPEF=$(SIGNOFF_OUT_1G6)/parasitics/SS.spef || failed="$$failed layout-checks"; \
	tclsh tests/latency/check_latency.tcl -netlist $(LAYOUT_RESULTS)/6_final.v $(addprefix -cells ,$(FINAL_CELLS)) || failed="$$failed latency"; \
	$(MAKE) ahb-624 || failed="$$failed ahb"; \
	$(MAKE) reset-write || failed="$$failed reset-write"; \
	$(MAKE) reset-write-selftest || failed="$$failed reset-write-selftest"; \
	$(MAKE) reset-write-netlist || failed="$$failed reset-write-netlist"; \
	$(MAKE) ahb-wait-states || failed="$$failed ahb-wait-states"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) lockstep || failed="$$failed lockstep"; \
	$(MAKE) copy-proof || failed="$$failed copy-proof"; \
	$(MAKE) equivalence-release || failed="$$failed equivalence-release"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: the command and the project checks passed"
