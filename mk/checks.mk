# Project checks on a layout and its netlist

CHECK_STAGE ?= 3_place
CHECK_DESIGN ?= $(LAYOUT_RESULTS)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(LAYOUT_RESULTS)/$(CHECK_STAGE).v
CHECK_SPEF ?=
CHECK_WORK ?= $(CURDIR)/build/checks

# Run one check script on a design, or the scan harness on a netlist
check_layout = FLOW_HOME=$(FLOW_HOME) CHECK_PROJECT=$(CURDIR) CHECK_DESIGN=$(2) $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) \
	openroad -no_splash -exit $(CURDIR)/scripts/$(1).tcl
check_scan = FLOW_HOME=$(FLOW_HOME) tclsh $(CURDIR)/tests/scan/check_scan.tcl -netlist $(1) -work $(2)

# Check a DEF against the floorplan and scan targets; the second argument marks a final DEF
check_floorplan = FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(1) CHECK_FINAL=$(2) CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	openroad -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-final check-fanout check-stage-balance check-vt check-scan decap-figures layout-checks worst-paths coverage checks-selftest

check-floorplan:
	$(call check_floorplan,$(LAYOUT_RESULTS)/3_place.def,0)

check-floorplan-final:
	$(call check_floorplan,$(LAYOUT_WORK)/final.def,1)

check-fanout:
	$(call check_layout,check_fanout,$(CHECK_DESIGN))

# A routed stage takes its SPEF with CHECK_SPEF=FILE, else placement estimates
check-stage-balance:
	$(call check_layout,check_stage_balance,$(CHECK_DESIGN))

check-vt:
	$(call check_layout,check_vt,$(CHECK_DESIGN))

check-scan:
	$(call check_scan,$(CHECK_NETLIST),$(CHECK_WORK)/scan)

# Capacitance and leakage of the final DEF's decaps, simulated from the kit's netlists
decap-figures:
	tclsh scripts/decap_figures.tcl -def $(LAYOUT_WORK)/final.def -work $(CHECK_WORK)/decaps

# Run every layout check and report each verdict
layout-checks:
	@failed=""; \
	$(call check_layout,check_fanout,$(CHECK_DESIGN)) || failed="$$failed fanout"; \
	$(call check_layout,check_stage_balance,$(CHECK_DESIGN)) || failed="$$failed stage-balance"; \
	$(call check_layout,check_vt,$(CHECK_DESIGN)) || failed="$$failed vt"; \
	$(call check_scan,$(CHECK_NETLIST),$(CHECK_WORK)/scan) || failed="$$failed scan"; \
	if [ -n "$$failed" ]; then echo "layout-checks: FAIL:$$failed"; exit 1; fi; \
	echo "layout-checks: PASS"

# List the worst setup paths at SS by the stages they join
worst-paths:
	$(call check_layout,report_worst_paths,$(CHECK_DESIGN))

# Line and branch coverage of the benches through the sign-off command
coverage:
	signoff run signoff/saltpan_vrc.toml --only coverage -j 4 --out build/signoff-coverage

# Build a faulty input for each check and expect each check to fail on it
# A case passes only when the check exits non-zero and its log gives the expected reason.
BAD_DIR = $(CHECK_WORK)/bad
bad_input = FLOW_HOME=$(FLOW_HOME) BAD_DESIGN=$(CHECK_DESIGN) BAD_NETLIST=$(CHECK_NETLIST) BAD_KIND=$(1) BAD_OUTPUT=$(BAD_DIR)/$(2)
checks-selftest:
	$(call bad_input,fanout,fanout.def) openroad -no_splash -exit scripts/make_bad_inputs.tcl
	$(call bad_input,stages,stages.def) openroad -no_splash -exit scripts/make_bad_inputs.tcl
	$(call bad_input,vt,vt.def) tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,scan_cut,scan_cut.v) tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,scan_enable,scan_enable.v) tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,keepout_margin,keepout_margin.def) openroad -no_splash -exit scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_keepout,keepout.lef) BAD_VIEW=$(HANDOFF_LEF) tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_liberty,truncated.lib) BAD_VIEW=$(HANDOFF_DIR)/saltpan_vrc_SS.lib tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_netlist,short.v) BAD_VIEW=$(HANDOFF_NETLIST) tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_spef,renamed.spef) BAD_VIEW=$(HANDOFF_DIR)/saltpan_vrc_SS.spef tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_sdc,unmatched.sdc) BAD_VIEW=$(HANDOFF_DIR)/func.sdc tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_model_arc,model_arc_SS.lib) BAD_VIEW=$(HANDOFF_DIR)/saltpan_vrc_SS.lib tclsh scripts/make_bad_inputs.tcl
	$(call bad_input,handoff_no_period,no_period_SS.lib) BAD_VIEW=$(HANDOFF_DIR)/saltpan_vrc_SS.lib tclsh scripts/make_bad_inputs.tcl
	mkdir -p $(BAD_DIR)/model
	cp $(HANDOFF_MODEL_WORK)/reference_SS.txt $(BAD_DIR)/model/
	$(call check_model,model,SS,$(BAD_DIR)/model_arc_SS.lib,$(BAD_DIR)/model) > $(BAD_DIR)/model_session.log 2>&1
	rm -f $(BAD_DIR)/missing.gds
	@failed=""; \
	expect_fail() { name=$$1; reason=$$2; shift 2; \
		if "$$@" > $(BAD_DIR)/$$name.log 2>&1; then \
			echo "selftest: $$name passed a faulty input"; failed="$$failed $$name"; \
		elif ! grep -qE "$$reason" $(BAD_DIR)/$$name.log || ! grep -qE '^(SCAN |MODEL CHECK )?FAIL' $(BAD_DIR)/$$name.log; then \
			echo "selftest: $$name stopped without the expected reason, see $(BAD_DIR)/$$name.log"; failed="$$failed $$name"; \
		else \
			echo "selftest: $$name failed as expected: $$(grep -m1 -E "$$reason" $(BAD_DIR)/$$name.log)"; \
		fi; }; \
	expect_fail fanout 'Fanout: largest .* [1-9][0-9]* registers over it' \
		env $(call check_layout,check_fanout,$(BAD_DIR)/fanout.def); \
	expect_fail stages 'Stages: worst slack .* spread' \
		env $(call check_layout,check_stage_balance,$(BAD_DIR)/stages.def); \
	expect_fail vt 'Vt: SLVT .* limit' \
		env $(call check_layout,check_vt,$(BAD_DIR)/vt.def); \
	expect_fail scan_cut 'forks or stops' \
		env $(call check_scan,$(BAD_DIR)/scan_cut.v,$(BAD_DIR)/scan); \
	expect_fail scan_enable 'scan: chain .* FAIL' \
		env $(call check_scan,$(BAD_DIR)/scan_enable.v,$(BAD_DIR)/scan); \
	expect_fail keepout_margin 'FAIL  no M1 to M7 shape in the keep-out \([1-9]' \
		env $(call check_floorplan,$(BAD_DIR)/keepout_margin.def,1); \
	expect_fail handoff_keepout 'lef: [1-9][0-9]* shapes on M1 to M7 in the keep-out' \
		env $(call check_view,lef,$(BAD_DIR)/keepout.lef); \
	expect_fail handoff_liberty 'liberty: read_liberty reported [1-9][0-9]* errors' \
		env $(call check_view,liberty,$(BAD_DIR)/truncated.lib); \
	expect_fail handoff_netlist 'netlist: the netlist has [0-9]+ instances, not' \
		env $(call check_view,netlist,$(BAD_DIR)/short.v,HANDOFF_LOGIC_ONLY=1); \
	expect_fail handoff_spef 'spef: [1-9][0-9]* names of the SPEF not found' \
		env $(call check_view,spef,$(BAD_DIR)/renamed.spef); \
	expect_fail handoff_sdc 'sdc: [1-9][0-9]* objects not found' \
		env $(call check_view,sdc,$(BAD_DIR)/unmatched.sdc); \
	expect_fail handoff_model_arc 'MODEL CHECK FAIL: .* at ahb_hsel setup' \
		env $(call check_model,compare,SS,$(BAD_DIR)/model_arc_SS.lib,$(BAD_DIR)/model); \
	expect_fail handoff_period_bound "the model's clk minimum period [0-9.]+ ps is over the period of 500 ps" \
		env $(call check_model,compare,SS,$(HANDOFF_DIR)/saltpan_vrc_SS.lib,$(HANDOFF_MODEL_WORK),500); \
	expect_fail handoff_no_period 'liberty: no minimum_period arc for (clk|hclk)' \
		env $(call check_view,liberty,$(BAD_DIR)/no_period_SS.lib); \
	expect_fail handoff_missing 'gds: .* is missing' \
		env $(call check_gds,$(BAD_DIR)/missing.gds); \
	if [ -n "$$failed" ]; then echo "checks-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "checks-selftest: PASS"

# Constraints of the two speed grades
# The timer reads constraints/func.sdc at each grade's core period on a DEF with
# its scan flops and writes the constraints as it holds them; the comparison
# fails on any difference but the core clock's period and the bounds of one
# core period. The self-test changes one port budget in a copy and expects a failure.
GRADE_DEF ?= $(LAYOUT_WORK)/final.def
GRADE_WORK = $(CHECK_WORK)/grades
write_grade = CORE_PERIOD_PS=$(1) GRADE_MODE=write FLOW_HOME=$(FLOW_HOME) GRADE_DEF=$(GRADE_DEF) GRADE_SDC=$(2) \
	GRADE_OUT=$(3) openroad -no_splash -exit $(CURDIR)/scripts/compare_grades.tcl > $(3).log 2>&1 || { tail -3 $(3).log; exit 1; }

.PHONY: grade-check grade-check-selftest
grade-check:
	@mkdir -p $(GRADE_WORK)
	@$(call write_grade,667,constraints/func.sdc,$(GRADE_WORK)/func_667.sdc)
	@$(call write_grade,625,constraints/func.sdc,$(GRADE_WORK)/func_625.sdc)
	tclsh scripts/compare_grades.tcl $(GRADE_WORK)/func_667.sdc 667 $(GRADE_WORK)/func_625.sdc 625

grade-check-selftest: grade-check
	@sed 's/-max 267 \$$pixel_outputs/-max 250 $$pixel_outputs/' constraints/func.sdc > $(GRADE_WORK)/budget.sdc
	@! cmp -s constraints/func.sdc $(GRADE_WORK)/budget.sdc || { echo "selftest: the pixel output budget was not found"; exit 1; }
	@$(call write_grade,625,$(GRADE_WORK)/budget.sdc,$(GRADE_WORK)/budget_625.sdc)
	@if tclsh scripts/compare_grades.tcl $(GRADE_WORK)/func_667.sdc 667 $(GRADE_WORK)/budget_625.sdc 625 > $(GRADE_WORK)/selftest.log 2>&1; then \
		echo "selftest: grades passed a copy with the pixel output budget at 250 ps"; exit 1; \
	elif ! grep -q '^GRADES FAIL: .* only at 625 ps' $(GRADE_WORK)/selftest.log || ! grep -q 'only at 625 ps: set_output_delay 250.0000 .* -max .*pix_' $(GRADE_WORK)/selftest.log; then \
		echo "selftest: grades stopped without the expected reason, see $(GRADE_WORK)/selftest.log"; exit 1; \
	else \
		echo "selftest: grades failed as expected: $$(grep '^GRADES FAIL' $(GRADE_WORK)/selftest.log)"; \
	fi
