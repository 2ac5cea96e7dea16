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
include mk/eco.mk
include tools/eco.mk
include tools/sim.mk
include mk/checks.mk
include mk/handoff.mk

.PHONY: ci model function function-eco latency latency-eco lanes xcheck xcheck-eco sections-wrap power-split placed-checks routed-checks signoff handoff stage-report

# Model unit test and vector regeneration
model:
	$(MAKE) -C model test cases

# Lock, design and bench of the frozen design through the sign-off command
function:
	signoff lock
	signoff run signoff/saltpan_vrc.toml --only lock,design,bench -j 8 --out build/signoff-function

# Lock, design, bench, mutants and coverage of the ECO's patched copy
function-eco: eco-src
	signoff run signoff/saltpan_vrc_eco.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-function-eco

# Project checks on the RTL
latency:
	tclsh tests/latency/check_latency.tcl

lanes:
	tclsh tests/lanes/check_lanes.tcl

xcheck:
	tclsh tests/xcheck/check_xcheck.tcl

latency-eco: eco-src
	DESIGN_JSON=eco/design.json tclsh tests/latency/check_latency.tcl

xcheck-eco: eco-src
	DESIGN_JSON=eco/design.json tclsh tests/xcheck/check_xcheck.tcl

# SECTIONS wrap on both RTLs, too long for the sign-off command's bench runs
sections-wrap: eco-src
	tests/wrap/check_wrap.sh design.json
	tests/wrap/check_wrap.sh eco/design.json

# Power split of a whole sign-off run by component and threshold voltage
POWER_RUN ?= build/signoff-release
power-split:
	python3 scripts/power_split.py $(POWER_RUN)

# Checks on the placed design
PLACED_STAGE := 3_place
placed-checks: place
	$(MAKE) check-floorplan
	$(MAKE) early EARLY_DESIGN=$(LAYOUT_RESULTS)/$(PLACED_STAGE).def
	$(MAKE) layout-netlist LAYOUT_STAGE=$(PLACED_STAGE)
	$(MAKE) layout-checks CHECK_STAGE=$(PLACED_STAGE)

# Build the frozen layout and the ECO, which fail on a router violation, an
# unrouted net or a negative slack, check the ECO's final DEF against the
# floorplan and scan targets and the early constraint checks, and prove its
# netlist equal to the patched RTL
ECO_CONFIG := signoff/saltpan_vrc_eco.toml
routed-checks: synth finish eco-synth eco-layout
	$(MAKE) check-floorplan-final
	$(MAKE) early EARLY_CONFIG=$(ECO_CONFIG) EARLY_DESIGN=$(ECO_FINAL_DEF) EARLY_DIR=build/signoff-early-eco
	$(MAKE) check-scan CHECK_STAGE=6_final
	$(MAKE) eqcheck-eco

# Everything that runs on each landing
# The frozen design's bench and the lane-count builds run beside the layout,
# and the early check beside the scan and equivalence checks. Each writes a
# folder of its own, and the log of each one in the background is printed when
# it ends.
CI_LOGS := build/logs
ci: model latency xcheck latency-eco xcheck-eco function-eco
	@mkdir -p $(CI_LOGS)
	@$(MAKE) function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) lanes > $(CI_LOGS)/lanes.log 2>&1 & lanes=$$!; \
	failed=""; \
	$(MAKE) synth finish eco-synth eco-layout check-floorplan-final || failed="$$failed layout"; \
	wait $$function || failed="$$failed function"; \
	cat $(CI_LOGS)/function.log; \
	wait $$lanes || failed="$$failed lanes"; \
	cat $(CI_LOGS)/lanes.log; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi
	@$(MAKE) early EARLY_CONFIG=$(ECO_CONFIG) EARLY_DESIGN=$(ECO_FINAL_DEF) EARLY_DIR=build/signoff-early-eco \
		> $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	failed=""; \
	$(MAKE) check-scan CHECK_STAGE=6_final || failed="$$failed scan"; \
	$(MAKE) eqcheck-eco || failed="$$failed eqcheck"; \
	wait $$early || failed="$$failed early"; \
	cat $(CI_LOGS)/early.log; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi
	@echo "ci: all checks passed"

# Sign-off from a clean checkout: the frozen layout and the ECO to GDS, the
# sign-off command on both configurations, and the project's checks on the
# delivered design
# The ECO's configuration runs first, since it signs off the delivered layout.
SIGNOFF_OUT := build/signoff/saltpan_vrc
SIGNOFF_ECO_OUT := build/signoff/saltpan_vrc_eco
FINAL_CELLS := build/checks/scan/cells.v tests/models/asap7_cells.v tests/models/asap7_scan_cells.v
signoff: synth finish eco-synth eco-layout
	@failed=""; \
	signoff run $(ECO_CONFIG) -j 4 --record --out $(SIGNOFF_ECO_OUT) || failed="$$failed signoff-eco"; \
	$(MAKE) check-floorplan-final || failed="$$failed floorplan"; \
	$(MAKE) layout-checks CHECK_STAGE=6_final CHECK_SPEF=$(SIGNOFF_ECO_OUT)/parasitics/SS.spef || failed="$$failed layout-checks"; \
	tclsh tests/latency/check_latency.tcl -netlist $(FINAL_RESULTS)/6_final.v $(addprefix -cells ,$(FINAL_CELLS)) || failed="$$failed latency"; \
	$(MAKE) xcheck-eco || failed="$$failed xcheck"; \
	signoff run signoff/saltpan_vrc.toml -j 4 --record --out $(SIGNOFF_OUT) || failed="$$failed signoff-frozen"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: the command and the project checks passed"
