# ECO on the routed database of release 1.0

# Release 1.0 is rebuilt from its own commit, in a tree of its own, so that its
# routed database comes out as it was signed off
RELEASE_COMMIT := 5d3bc4348af452a1fe4974b6fba665a0c56d023f
RELEASE_TREE := $(CURDIR)/build/release-1.0
RELEASE_RESULTS = $(RELEASE_TREE)/build/saltpan_vrc/results/asap7/saltpan_vrc/base
RELEASE_FINAL = $(RELEASE_TREE)/build/saltpan_vrc/final.def

ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/saltpan_vrc/eco
ECO_REPORTS = $(LAYOUT_WORK)/reports/asap7/saltpan_vrc/eco
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco

# The delivered layout
# Release 1.1 is release 1.0's routed database with the ECO applied, so its final
# views come from the ECO. A fresh run of the flow on the current RTL stays
# available through the flow's own targets (place, route, finish).
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_REPORTS = $(ECO_REPORTS)

.PHONY: release-layout eco eco-finish

# Unpack the release's sources
$(RELEASE_TREE)/Makefile:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || \
		{ echo "eco: release commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE)

# Build the release to its final database
# The release's own make runs in its tree and knows nothing of this one. Its
# sources never change, so it runs once.
$(RELEASE_FINAL): $(RELEASE_TREE)/Makefile
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(RELEASE_TREE) finish

release-layout: $(RELEASE_FINAL)

# Apply the change to a copy of the release's routed database
$(eval $(call content_stamp,eco,flow/eco.tcl constraints/shift.sdc $(RELEASE_RESULTS)/6_1_fill.odb))
$(STAMP_DIR)/eco.sha: $(RELEASE_FINAL)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RELEASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_final.sdc

eco: $(ECO_RESULTS)/6_1_fill.odb

# Write the final database, DEF, netlist and GDS of the changed design
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(STAMP_DIR)/finish.sha
	rm -f $@
	$(ECO_FLOW) do-6_report
	LAYOUT_ODB=$@ LAYOUT_VERILOG=$(ECO_RESULTS)/6_final.v $(LAYOUT_EXE) -exit $(CURDIR)/flow/write_netlist.tcl
	$(ECO_FLOW) do-gds

# Check the final timing of the changed design
eco-finish: $(ECO_RESULTS)/6_final.odb
	tclsh scripts/check_layout.tcl $(ECO_REPORTS)/6_final_corners.rpt
