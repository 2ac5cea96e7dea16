# Hand-off views and per-stage reports

HANDOFF_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(LAYOUT_WORK)/final.def
HANDOFF_FLOW_GDS ?= $(LAYOUT_WORK)/final.gds
HANDOFF_SRAM_GDS ?= $(HANDOFF_DIR)/work/fakeram_256x128_abstract.gds
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_RECORD = $(HANDOFF_WORK)/record.txt
HANDOFF_CORNERS := SS TT FF
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PYTHON_EXE ?= python3

HANDOFF_GDS = $(HANDOFF_DIR)/saltpan_vrc.gds
HANDOFF_LEF = $(HANDOFF_DIR)/saltpan_vrc.lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/saltpan_vrc.v
HANDOFF_PHYSICAL_NETLIST = $(HANDOFF_DIR)/saltpan_vrc_physical.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/saltpan_vrc_$(corner).spef)
HANDOFF_SDCS = $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/func_1g6.sdc $(HANDOFF_DIR)/shift.sdc
HANDOFF_SCRIPTS = $(CURDIR)/scripts/handoff

handoff_env = FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RECORD=$(HANDOFF_RECORD)
handoff_log = 2>&1 | tee $(HANDOFF_WORK)/$(1).log

# Read one view back, in OpenROAD or, for the GDS, in KLayout
check_view = FLOW_HOME=$(FLOW_HOME) HANDOFF_VIEW=$(1) HANDOFF_FILE=$(2) HANDOFF_RECORD=$(HANDOFF_RECORD) \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) $(3) openroad -no_splash -exit $(HANDOFF_SCRIPTS)/check_view.tcl
check_gds = HANDOFF_FILE=$(1) HANDOFF_RECORD=$(HANDOFF_RECORD) $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py

# Write the abstract and the record of the die, instances and pins
$(HANDOFF_WORK)/saltpan_vrc_raw.lef $(HANDOFF_RECORD) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/write_abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/saltpan_vrc_raw.lef \
		$(LAYOUT_EXE) -exit $(HANDOFF_SCRIPTS)/write_abstract.tcl $(call handoff_log,abstract)

# Cut the keep-out out of the abstract's M1 to M7 obstructions
$(HANDOFF_LEF): $(HANDOFF_WORK)/saltpan_vrc_raw.lef $(HANDOFF_SCRIPTS)/cut_keepout.tcl $(HANDOFF_SCRIPTS)/common.tcl
	FLOW_HOME=$(FLOW_HOME) HANDOFF_RAW_LEF=$< HANDOFF_LEF=$@ tclsh $(HANDOFF_SCRIPTS)/cut_keepout.tcl

# Draw the SRAM's abstract layout from its LEF
# The kit ships no layout for the SRAM, so the hand-off GDS carries its outline
# and pins only. Name the memory's own GDS in HANDOFF_SRAM_GDS to merge that instead.
$(HANDOFF_DIR)/work/fakeram_256x128_abstract.gds: $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
		$(HANDOFF_SCRIPTS)/sram_abstract_gds.py
	mkdir -p $(@D)
	HANDOFF_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef HANDOFF_SRAM_LEF=$< \
		HANDOFF_SRAM_ABSTRACT=$@ $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/sram_abstract_gds.py

# Merge the SRAM layout into the flow's GDS, which KLayout has merged with the
# standard cells and which leaves the SRAM cells empty
$(HANDOFF_GDS): $(HANDOFF_FLOW_GDS) $(HANDOFF_SRAM_GDS) $(HANDOFF_SCRIPTS)/merge_gds.py
	mkdir -p $(@D)
	$(if $(HANDOFF_SRAM_GDS),HANDOFF_FLOW_GDS=$< HANDOFF_SRAM_GDS="$(HANDOFF_SRAM_GDS)" HANDOFF_GDS=$@ \
		$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/merge_gds.py,cp $< $@)

# Extract the routed wires for every corner
# The kit has a single set of extraction rules, and sign-off also uses one set
# for ASAP7. Each corner's SPEF is therefore the same extraction, written once
# under each corner's name, and the corners differ only in their cell views.
# OpenROAD extracts from the final DEF with the platform's via resistances, as
# sign-off does, so that the SPEF and the models rest on the wires sign-off timed.
$(HANDOFF_SPEFS) &: $(HANDOFF_DEF) $(HANDOFF_SCRIPTS)/write_parasitics.tcl $(HANDOFF_SCRIPTS)/common.tcl
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
		HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
		openroad -no_splash -exit $(HANDOFF_SCRIPTS)/write_parasitics.tcl $(call handoff_log,parasitics)

# Write the netlists with and without the fillers, decaps and taps
$(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/write_netlists.tcl
	mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_PHYSICAL_NETLIST) \
		$(LAYOUT_EXE) -exit $(HANDOFF_SCRIPTS)/write_netlists.tcl $(call handoff_log,netlists)

# Copy the constraints as signed off
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Write each grade's functional constraints with its core period in place
# func.sdc is the 1.5 GHz grade's, func_1g6.sdc the 1.6 GHz grade's.
grade_sdc = mkdir -p $(@D); \
	{ echo "\# Written by make handoff from constraints/func.sdc with a core period of $(1) ps"; \
	  sed -e '/^if {!\[info exists ::env(CORE_PERIOD_PS)\]/,/^}$$/d' -e 's/^set core_period .*/set core_period $(1)/' $<; } > $@; \
	grep -q '^set core_period $(1)$$' $@ && ! grep -n '::env(CORE_PERIOD_PS)' $@

$(HANDOFF_DIR)/func.sdc: constraints/func.sdc
	$(call grade_sdc,667)

$(HANDOFF_DIR)/func_1g6.sdc: constraints/func.sdc
	$(call grade_sdc,625)

# Drop set_driving_cell for the timing models
# write_timing_model would count the outside driver into every arc.
$(HANDOFF_WORK)/model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# Write each corner's timing model in a session of its own
# The timer's own settings for the models come from HANDOFF_TIMER_SETUP.
$(HANDOFF_DIR)/saltpan_vrc_%.lib: $(HANDOFF_DIR)/saltpan_vrc_%.spef $(HANDOFF_WORK)/model.sdc $(HANDOFF_ODB) \
		$(HANDOFF_SCRIPTS)/write_timing_model.tcl $(HANDOFF_SCRIPTS)/common.tcl $(HANDOFF_TIMER_SETUP)
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_LIBERTY=$@ \
		HANDOFF_TIMER_SETUP=$(HANDOFF_TIMER_SETUP) \
		$(LAYOUT_EXE) -exit $(HANDOFF_SCRIPTS)/write_timing_model.tcl $(call handoff_log,model_$*)

# Time each corner's model against the flat design as sign-off times it
# The reference session times the final DEF on the hand-off SPEF, the model
# session one instance of the model, and the comparison holds every port to
# HANDOFF_TOLERANCE_PS, and inputs of more than HANDOFF_LONG_NET_FF to
# HANDOFF_LONG_NET_PS, in ps (the integration notes give the reasons). The
# model's clk minimum period must not exceed the grade's period, HANDOFF_CLK_PERIOD.
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_CLK_PERIOD ?= $(CORE_PERIOD_PS)
HANDOFF_LONG_NET_FF ?= 10
HANDOFF_LONG_NET_PS ?= 15
HANDOFF_MODEL_WORK = $(HANDOFF_WORK)/model_check_$(CORE_PERIOD_PS)
check_model = FLOW_HOME=$(FLOW_HOME) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(3) HANDOFF_MODEL_DIR=$(4) \
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/saltpan_vrc_$(2).spef HANDOFF_SDC=$(CURDIR)/constraints/func.sdc \
	HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE_PS) HANDOFF_LONG_NET_FF=$(HANDOFF_LONG_NET_FF) HANDOFF_CLK_PERIOD=$(if $(5),$(5),$(HANDOFF_CLK_PERIOD)) \
	HANDOFF_LONG_NET_TOLERANCE=$(HANDOFF_LONG_NET_PS) openroad -no_splash -exit $(HANDOFF_SCRIPTS)/check_model.tcl

$(HANDOFF_MODEL_WORK)/reference_%.txt: $(HANDOFF_DEF) $(HANDOFF_DIR)/saltpan_vrc_%.spef constraints/func.sdc \
		$(HANDOFF_SCRIPTS)/check_model.tcl $(HANDOFF_SCRIPTS)/common.tcl
	mkdir -p $(@D)
	$(call check_model,reference,$*,,$(@D)) > $(@D)/$*.reference.log 2>&1 || { tail -3 $(@D)/$*.reference.log; exit 1; }

.PHONY: model-check
model-check:
	@mkdir -p $(HANDOFF_MODEL_WORK)
	@$(MAKE) --no-print-directory -j 3 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_WORK)/reference_$(corner).txt) || true
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
		liberty=$(HANDOFF_DIR)/saltpan_vrc_$$corner.lib; log=$(HANDOFF_MODEL_WORK)/$$corner; \
		echo "model-check: $$corner"; \
		$(call check_model,model,$$corner,$$liberty,$(HANDOFF_MODEL_WORK)) > $$log.model.log 2>&1 || tail -1 $$log.model.log; \
		$(call check_model,compare,$$corner,$$liberty,$(HANDOFF_MODEL_WORK)) > $$log.compare.log 2>&1 || failed="$$failed $$corner"; \
		grep -E '^Model check: (largest|[0-9]+ ports bounded|[0-9]+ inputs over)|^MODEL CHECK' $$log.compare.log | cut -c1-160 || tail -3 $$log.compare.log; \
	done; \
	if [ -n "$$failed" ]; then echo "model-check: FAIL:$$failed, see $(HANDOFF_MODEL_WORK)"; exit 1; fi; \
	echo "model-check: PASS"

# Build and read back every view, and name each one that fails
handoff:
	@mkdir -p $(HANDOFF_WORK); failed=""; \
	view() { name=$$1; shift; echo "handoff: $$name"; \
		if ! "$$@" > $(HANDOFF_WORK)/check_$$name.log 2>&1; then \
			grep -E '^Handoff|FAIL' $(HANDOFF_WORK)/check_$$name.log | tail -3; \
			echo "handoff: $$name FAIL, see $(HANDOFF_WORK)/check_$$name.log"; failed="$$failed $$name"; \
		else \
			grep -E '^Handoff' $(HANDOFF_WORK)/check_$$name.log | tail -2; echo "handoff: $$name PASS"; \
		fi; }; \
	$(MAKE) --no-print-directory $(HANDOFF_RECORD) || failed="$$failed record"; \
	$(MAKE) --no-print-directory $(HANDOFF_GDS) || failed="$$failed gds-build"; \
	view gds env $(call check_gds,$(HANDOFF_GDS)); \
	$(MAKE) --no-print-directory $(HANDOFF_LEF) || failed="$$failed lef-build"; \
	view lef env $(call check_view,lef,$(HANDOFF_LEF)); \
	$(MAKE) --no-print-directory $(HANDOFF_NETLIST) || failed="$$failed netlist-build"; \
	view netlist env $(call check_view,netlist,$(HANDOFF_NETLIST),HANDOFF_LOGIC_ONLY=1); \
	view netlist_physical env $(call check_view,netlist,$(HANDOFF_PHYSICAL_NETLIST)); \
	$(MAKE) --no-print-directory $(HANDOFF_SPEFS) || failed="$$failed spef-build"; \
	for corner in $(HANDOFF_CORNERS); do \
		view spef_$$corner env $(call check_view,spef,$(HANDOFF_DIR)/saltpan_vrc_$$corner.spef); \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
		$(MAKE) --no-print-directory $(HANDOFF_DIR)/saltpan_vrc_$$corner.lib || failed="$$failed liberty-build-$$corner"; \
		view liberty_$$corner env $(call check_view,liberty,$(HANDOFF_DIR)/saltpan_vrc_$$corner.lib); \
	done; \
	$(MAKE) --no-print-directory model-check CORE_PERIOD_PS=667 || failed="$$failed model-check-667"; \
	$(MAKE) --no-print-directory model-check CORE_PERIOD_PS=625 || failed="$$failed model-check-625"; \
	$(MAKE) --no-print-directory $(HANDOFF_SDCS) || failed="$$failed sdc-build"; \
	view sdc_func env $(call check_view,sdc,$(HANDOFF_DIR)/func.sdc); \
	view sdc_func_1g6 env $(call check_view,sdc,$(HANDOFF_DIR)/func_1g6.sdc); \
	view sdc_shift env $(call check_view,sdc,$(HANDOFF_DIR)/shift.sdc); \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi; \
	echo "handoff: PASS, every view in $(HANDOFF_DIR) read back"

# Tabulate the arithmetic stages and the register fanout at SS
# The tables come from the project checks' own definitions, in their report mode.
HANDOFF_SS_SPEF = $(HANDOFF_DIR)/saltpan_vrc_SS.spef
stage-report: $(HANDOFF_SS_SPEF)
	mkdir -p $(HANDOFF_WORK)
	FLOW_HOME=$(FLOW_HOME) CHECK_PROJECT=$(CURDIR) CHECK_DESIGN=$(HANDOFF_ODB) CHECK_SPEF=$(HANDOFF_SS_SPEF) \
		CHECK_REPORT=$(HANDOFF_DIR)/stage_table.txt $(LAYOUT_EXE) -exit $(CURDIR)/scripts/check_stage_balance.tcl \
		$(call handoff_log,stage_table)
	FLOW_HOME=$(FLOW_HOME) CHECK_DESIGN=$(HANDOFF_ODB) CHECK_REPORT=$(HANDOFF_DIR)/fanout_table.txt \
		$(LAYOUT_EXE) -exit $(CURDIR)/scripts/check_fanout.tcl $(call handoff_log,fanout_table)
	@echo "stage-report: wrote $(HANDOFF_DIR)/stage_table.txt and $(HANDOFF_DIR)/fanout_table.txt"
