# Synthesis, equivalence and early constraint checks

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/saltpan_vrc.v
EQ_DIR := build/eq
EQ_NETLIST ?= $(NETLIST)
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_SYNTH_DIR ?= $(SYNTH_DIR)
EARLY_CONFIG ?= signoff/saltpan_vrc.toml
EARLY_DESIGN ?= $(NETLIST)
EARLY_DIR ?= build/signoff-early-$(basename $(notdir $(EARLY_DESIGN)))

.PHONY: synth equivalence equivalence-release equivalence-release-delivered early

# Synthesis with gatesyn
synth: $(NETLIST)

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synth.tcl constraints/func.sdc $(CORE_PERIOD_FILE)))
$(STAMP_DIR)/synth.sha: $(CORE_PERIOD_FILE)

$(NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# Equivalence with eqcheck, which refuses links and inputs in its own folder
equivalence: $(EQ_SYNTH_DIR)/saltpan_vrc.v $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top saltpan_vrc $$(sed 's/^/--lib /' $(EQ_SYNTH_DIR)/liberty.txt) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES)
	tclsh tools/eqcheck/drop_port.tcl $(EQ_NETLIST) scan_out $(EQ_DIR)/in/net.v
	cp -r $(EQ_SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	libraries=$$(sed "s/.*/'&'/" $(EQ_SYNTH_DIR)/liberty.txt | paste -sd, - | sed 's/,/, /g'); \
	sed "s|@LIBERTY_FILES@|$$libraries|" tools/eqcheck/saltpan_vrc.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out

# Early constraint check on the netlist, or on a placed DEF given as EARLY_DESIGN
early: $(EARLY_DESIGN)
	signoff run $(EARLY_CONFIG) --early $(EARLY_DESIGN) --out $(EARLY_DIR)

# Release 1.2's RTL with the reset mend of tests/lockstep/reset_mend.patch,
# synthesized by the same script, and two proofs against it register by
# register. The first takes this RTL with the y and z tap copies loaded on
# every edge again (tests/equivalence/ungated_copies.patch), and must pass.
# The second takes this RTL as it is. Its two new copy enable registers have
# no partner, so that proof ends without an answer.
RELEASE_RTL_FILES := $(sort $(wildcard tests/lockstep/reference/*.sv))
RELEASE_MEND_PATCH := tests/lockstep/reset_mend.patch
RELEASE_SYNTH_DIR := build/synth-release-1.2
RELEASE_SRC_DIR := $(RELEASE_SYNTH_DIR)/src
UNGATED_DIR := build/ungated-copies
UNGATED_PATCH := tests/equivalence/ungated_copies.patch

$(RELEASE_SYNTH_DIR)/saltpan_vrc.v: $(RELEASE_RTL_FILES) $(RELEASE_MEND_PATCH) tools/synth.tcl constraints/func.sdc
	rm -rf $(RELEASE_SYNTH_DIR)/stages $(RELEASE_SRC_DIR)
	mkdir -p $(RELEASE_SRC_DIR)
	cp $(RELEASE_RTL_FILES) $(RELEASE_SRC_DIR)/
	@if ! patch -d $(RELEASE_SRC_DIR) -p2 --batch --forward --dry-run < $(RELEASE_MEND_PATCH); then \
		echo "equivalence: $(RELEASE_MEND_PATCH) no longer applies to the reference; write it again against it"; \
		exit 1; \
	fi
	patch -d $(RELEASE_SRC_DIR) -p2 --batch --forward --no-backup-if-mismatch --quiet < $(RELEASE_MEND_PATCH)
	gatesyn tools/synth.tcl $(RELEASE_SYNTH_DIR) $$(ls $(RELEASE_SRC_DIR)/*.sv | sort) > $(RELEASE_SYNTH_DIR)/synth.log 2>&1
	cat $(RELEASE_SYNTH_DIR)/summary.txt

$(UNGATED_DIR)/synth/saltpan_vrc.v: $(RTL_FILES) $(UNGATED_PATCH) tools/synth.tcl constraints/func.sdc
	rm -rf $(UNGATED_DIR)
	mkdir -p $(UNGATED_DIR)/synth
	cp -r rtl $(UNGATED_DIR)/
	@if ! patch -d $(UNGATED_DIR) -p1 --batch --forward --dry-run < $(UNGATED_PATCH); then \
		echo "equivalence: $(UNGATED_PATCH) no longer applies to rtl/; write it again against it"; \
		exit 1; \
	fi
	patch -d $(UNGATED_DIR) -p1 --batch --forward --no-backup-if-mismatch --quiet < $(UNGATED_PATCH)
	gatesyn tools/synth.tcl $(UNGATED_DIR)/synth $$(ls $(UNGATED_DIR)/rtl/*.sv | sort) > $(UNGATED_DIR)/synth.log 2>&1
	cat $(UNGATED_DIR)/synth/summary.txt

# Prove CANDIDATE against release 1.2's synthesis in EQ_RELEASE_DIR
define release_proof
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(RELEASE_SYNTH_DIR)/saltpan_vrc.v $(2)/in/golden.v
	cp $(1) $(2)/in/candidate.v
	libraries=$$(sed "s/.*/'&'/" $(RELEASE_SYNTH_DIR)/liberty.txt | paste -sd, - | sed 's/,/, /g'); \
	sed "s|@LIBERTY_FILES@|$$libraries|" tools/eqcheck/release_1.2.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef

equivalence-release: $(RELEASE_SYNTH_DIR)/saltpan_vrc.v $(UNGATED_DIR)/synth/saltpan_vrc.v
	$(call release_proof,$(UNGATED_DIR)/synth/saltpan_vrc.v,build/eq-release-1.2)

equivalence-release-delivered: $(RELEASE_SYNTH_DIR)/saltpan_vrc.v $(NETLIST)
	$(call release_proof,$(NETLIST),build/eq-release-1.2-delivered)
