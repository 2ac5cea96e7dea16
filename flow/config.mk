# Saltpan-VRC layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export DESIGN_NAME     = saltpan_vrc
export DESIGN_NICKNAME = saltpan_vrc
export PLATFORM        = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/saltpan_vrc.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# Libraries and corners
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Keep the plain flops without a scan twin out of every repair. The platform
# assigns this list after the design's settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Run
export NUM_CORES = 8
export OR_SEED   = 1

# Floorplan
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO      = 1.08 1.08
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/repair_placed.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60

# Clock tree
# A buffer tree without inverters, its skew bounded, with slew kept under the
# typical corner's 60 ps at the register pins.
export FUNCTIONAL_SDC         ?= $(SDC_FILE)
export REPORT_CORNERS_TCL      = $(FLOW_DIR)/report_corners.tcl
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SETUP_SLACK_MARGIN      = 10
export HOLD_SLACK_MARGIN       = 10
export CTS_ARGS                = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -no_inverters -max_skew 30 -max_slew 55

# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# Detailed routing
# Decaps go in fixed after the global-route repair, so the router sees them.
# Timing is repaired on the extracted wires before the fillers go in. Fillers only:
# decap cells placed after routing can break spacing to the wires. The platform
# adds every Vt's decaps to this list after the design's settings, so it is
# overridden here.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decaps.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_repair.tcl
export SHIFT_SDC        = $(PROJECT_DIR)/constraints/shift.sdc
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Finishing
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl
