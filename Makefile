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

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include mk/checks.mk

.PHONY: ci model function latency lanes xcheck placed-checks

# Model unit test and vector regeneration
model:
	$(MAKE) -C model test cases

# Lock, design, bench and mutants through the sign-off command
function:
	signoff lock
	signoff run signoff/saltpan_vrc.toml --only lock,design,bench,mutants -j 8 --out build/signoff-function

# Project checks on the RTL
latency:
	tclsh tests/latency/check_latency.tcl

lanes:
	tclsh tests/lanes/check_lanes.tcl

xcheck:
	tclsh tests/xcheck/check_xcheck.tcl

# Checks on the placed design
PLACED_STAGE := 3_place
placed-checks: place
	$(MAKE) check-floorplan
	$(MAKE) early EARLY_DESIGN=$(LAYOUT_RESULTS)/$(PLACED_STAGE).def
	$(MAKE) layout-netlist LAYOUT_STAGE=$(PLACED_STAGE)
	$(MAKE) eqcheck EQ_NETLIST=$(LAYOUT_RESULTS)/$(PLACED_STAGE).v
	$(MAKE) layout-checks CHECK_STAGE=$(PLACED_STAGE)

# Everything that runs on each landing
ci: model function latency xcheck lanes placed-checks
	@echo "ci: all checks passed"
