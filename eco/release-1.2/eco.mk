# ECO on the frozen design's routed database

# The frozen design is rtl/, tb/ and the flow as in release 1.0. The ECO's RTL
# and bench are a copy of rtl/ and tb/ with the patches in eco/ applied, and its
# layout is flow/eco.tcl run on the frozen routed database.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
BENCH_FILES := $(sort $(wildcard tb/*))

ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/saltpan_vrc/eco
ECO_REPORTS = $(LAYOUT_WORK)/reports/asap7/saltpan_vrc/eco
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco
ECO_FINAL_DEF := $(ECO_DIR)/final.def
ECO_FINAL_GDS := $(ECO_DIR)/final.gds

# The delivered layout is the ECO's
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_REPORTS = $(ECO_REPORTS)

.PHONY: eco-src eco eco-finish eco-layout

# Copy rtl/ and tb/ and apply the patches
# A patch that no longer applies stops here, before any of it is applied, and
# the copy is not marked done.
$(eval $(call content_stamp,eco_src,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/applied: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		if ! patch -d $(ECO_SRC) -p1 --batch --forward --dry-run < $$patch; then \
			echo "eco: $$patch no longer applies to rtl/ and tb/; write it again against them"; \
			exit 1; \
		fi; \
		patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# Apply the change to a copy of the frozen routed database
$(eval $(call content_stamp,eco,flow/eco.tcl constraints/shift.sdc $(LAYOUT_RESULTS)/6_1_fill.odb))
$(STAMP_DIR)/eco.sha: finish

$(ECO_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_start.odb
	cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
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

# Copy the ECO's final DEF and GDS to the names that its sign-off reads
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) &: eco-finish
	mkdir -p $(ECO_DIR)
	cmp -s $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF) || cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cmp -s $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS) || cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
