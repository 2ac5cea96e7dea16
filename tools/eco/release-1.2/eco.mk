# Synthesis and equivalence of the ECO's patched RTL

.PHONY: eco-synth eqcheck-eco

# Synthesis of the ECO's patched copy, by the same script
ECO_SYNTH_DIR := build/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/saltpan_vrc.v
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl constraints/func.sdc
	rm -rf $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/summary.txt

# Equivalence of the ECO's final netlist with the patched RTL
eqcheck-eco: $(ECO_NETLIST) eco-finish
	$(MAKE) eqcheck EQ_NETLIST=$(ECO_RESULTS)/6_final.v EQ_DIR=build/eq-eco \
		EQ_SYNTH_DIR=$(ECO_SYNTH_DIR) EQ_RTL_FILES="$(ECO_RTL_FILES)"
