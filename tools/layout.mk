# Layout rules

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LAYOUT_EXE ?= /usr/local/bin/laypnr
HANDOFF_TIMER_SETUP ?= $(CURDIR)/tools/model_timer.tcl
LAYOUT_WORK ?= $(CURDIR)/build/saltpan_vrc
LAYOUT_NETLIST ?= $(CURDIR)/build/synth/saltpan_vrc.v
LAYOUT_SDC ?= $(CURDIR)/constraints/func.sdc
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/saltpan_vrc/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/saltpan_vrc/base

# Run the stock flow with the project's settings and hooks
# The netlist comes from synthesis: its copy is marked old (-o), so make does not
# ask the flow to synthesize again.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(LAYOUT_WORK) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) \
	PNR_SEED=1 \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-report layout-def layout-netlist layout-picture \
	cts grt route route-check finish finish-check route-picture

# Start again from the netlist when its content changes
$(eval $(call content_stamp,layout_netlist,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(CORE_PERIOD_FILE)))
$(STAMP_DIR)/layout_netlist.sha: $(NETLIST) $(CORE_PERIOD_FILE)

$(LAYOUT_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/layout_netlist.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/1_synth.odb
	cp $(LAYOUT_NETLIST) $@
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_RESULTS)/1_2_yosys.v

# Stamp a stage on its section of the settings and on its hooks
# A section of flow/config.mk runs from its heading comment to the next stage's
# heading, and the floorplan's from the top, so that a new clock tree or routing
# setting redoes that stage and not the placement before it.
define section_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ awk 'BEGIN {keep = ("$(2)" == "")} $$$$0 == "# $(2)" {keep = 1} $$$$0 == "# $(3)" {keep = 0} keep' flow/config.mk; \
		cat /dev/null $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
endef

# Drop a stage's result when one of its hooks changed, so that the flow redoes
# that stage and those after it
$(eval $(call section_stamp,floorplan,,Clock tree,flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call content_stamp,pins,flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/spares.tcl flow/pdn.tcl))
$(eval $(call content_stamp,place,flow/scan_stitch.tcl))
$(eval $(call content_stamp,repair,flow/repair_placed.tcl))

$(LAYOUT_RESULTS)/floorplan.stamp: $(STAMP_DIR)/floorplan.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/2_1_floorplan.odb
	touch $@

$(LAYOUT_RESULTS)/pins.stamp: $(STAMP_DIR)/pins.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/2_2_floorplan_macro.odb
	touch $@

$(LAYOUT_RESULTS)/place.stamp: $(STAMP_DIR)/place.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(LAYOUT_RESULTS)/repair.stamp: $(STAMP_DIR)/repair.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/3_5_place_dp.odb
	touch $@

$(eval $(call section_stamp,cts,Clock tree,Global routing,flow/cts_setup.tcl flow/cts_repair.tcl flow/report_corners.tcl))
$(eval $(call section_stamp,grt,Global routing,Detailed routing,flow/grt_setup.tcl flow/grt_report.tcl))
$(eval $(call section_stamp,droute,Detailed routing,Finishing,flow/decaps.tcl flow/route_repair.tcl constraints/shift.sdc))
$(eval $(call section_stamp,finish,Finishing,,flow/layer_rc.tcl flow/report_final.tcl))

$(LAYOUT_RESULTS)/cts.stamp: $(STAMP_DIR)/cts.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/4_1_cts.odb
	touch $@

$(LAYOUT_RESULTS)/grt.stamp: $(STAMP_DIR)/grt.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/5_1_grt.odb
	touch $@

$(LAYOUT_RESULTS)/droute.stamp: $(STAMP_DIR)/droute.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/5_2_route.odb
	touch $@

$(LAYOUT_RESULTS)/finish.stamp: $(STAMP_DIR)/finish.sha
	mkdir -p $(@D)
	rm -f $(LAYOUT_RESULTS)/6_1_fill.odb
	touch $@

LAYOUT_STAMPS = $(addprefix $(LAYOUT_RESULTS)/,floorplan.stamp pins.stamp)
PLACE_STAMPS = $(LAYOUT_STAMPS) $(addprefix $(LAYOUT_RESULTS)/,place.stamp repair.stamp)

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_STAMPS)
	$(LAYOUT_FLOW) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-def LAYOUT_STAGE=2_floorplan

place: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_STAMPS) $(LAYOUT_RESULTS)/place.stamp $(LAYOUT_RESULTS)/repair.stamp
	$(LAYOUT_FLOW) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-def LAYOUT_STAGE=2_floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-def LAYOUT_STAGE=3_place

# Build the clock trees and repair timing on them
cts: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(PLACE_STAMPS) $(LAYOUT_RESULTS)/cts.stamp
	$(LAYOUT_FLOW) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-def LAYOUT_STAGE=4_cts

# Route globally, to judge congestion and timing before detailed routing
grt: cts $(LAYOUT_RESULTS)/grt.stamp
	$(LAYOUT_FLOW) grt

# Route in detail and place the fillers, then check the routed database
# The check fails on an unrouted net, a router violation or a negative slack.
route: grt $(LAYOUT_RESULTS)/droute.stamp
	$(LAYOUT_FLOW) route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-def LAYOUT_STAGE=5_route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) route-check

$(LAYOUT_REPORTS)/5_route_corners.rpt: $(LAYOUT_RESULTS)/5_route.odb flow/report_routed.tcl flow/report_corners.tcl
	rm -f $@
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=5_route_check

route-check: $(LAYOUT_REPORTS)/5_route_corners.rpt
	tclsh scripts/check_layout.tcl $(LAYOUT_REPORTS)/5_route_corners.rpt

# Write the final database, DEF, netlist and GDS, and check the final timing
# The DEF and GDS are also copied to the names that sign-off reads.
finish: route $(LAYOUT_RESULTS)/finish.stamp
	$(LAYOUT_FLOW) finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-netlist LAYOUT_STAGE=6_final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) finish-check
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_WORK)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_WORK)/final.gds

finish-check:
	tclsh scripts/check_layout.tcl $(LAYOUT_REPORTS)/6_final_corners.rpt

# Draw the routed design
route-picture:
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_WORK)/final.def \
		PICTURE_FILE=$(LAYOUT_WORK)/saltpan_vrc_routed.png \
		openroad -no_splash -gui -exit $(CURDIR)/scripts/layout_picture.tcl

# Report the placed paths by pipeline stage
place-report:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_place_stages

# Write a stage's database as DEF for the open tools
LAYOUT_STAGE ?= 3_place
layout-def:
	LAYOUT_ODB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def \
		$(LAYOUT_EXE) -exit $(CURDIR)/flow/write_def.tcl

# Write a stage's netlist for the equivalence check
layout-netlist:
	LAYOUT_ODB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_VERILOG=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).v \
		$(LAYOUT_EXE) -exit $(CURDIR)/flow/write_netlist.tcl

# Draw the placed design
layout-picture:
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_RESULTS)/3_place.def \
		PICTURE_FILE=$(LAYOUT_WORK)/saltpan_vrc_placed.png \
		openroad -no_splash -gui -exit $(CURDIR)/scripts/layout_picture.tcl
