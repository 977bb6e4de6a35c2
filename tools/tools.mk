# -----------------------------------------------------------------------------
# tools.mk: tool commands, synthesis and equivalence rules
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Tool commands
# -----------------------------------------------------------------------------
# Other fragments call the tools through these names only.
SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy sim
SIM_NETLIST_OPTIONS := -nospecify --threads 3
VERILATE := poppy verilate
EQUIV    := eqcheck

# Tree builder's own bounds on skew and slew, and no inverters in the tree.
# Without a skew bound it spends skew on timing.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -no_inverters

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
BUILD           ?= build
SYNTH_DIR       := $(BUILD)/synth
EQUIV_DIR       := $(BUILD)/equiv
SYNTH_THREADS   ?= 4
SYNTH_EFFORT    ?= high
TRACKER_ENTRIES ?= 24

# SS Liberty, cells ahead of macros because the first file sets the units
ASAP7_NLDM  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS  := $(foreach vt,LVT RVT SLVT,\
                 $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SYNTH_LIBS  += $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(ASAP7_NLDM)/$(macro).lib)

SYNTH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SDC    := constraints/egx_func.sdc
SYNTH_INPUTS := $(SYNTH_RTL) $(sort $(wildcard constraints/*.sdc constraints/*.tcl)) tools/synth.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The stamp is checked on every call but rewritten only when the content of an
# input or a setting changes, so a new date alone does not redo the netlist.
# One rule pair per netlist: $(1) folder, $(2) RTL files
define synth_rules
$(1)/inputs.stamp: FORCE
	@test -n "$$(FLOW_HOME)" || { echo "FLOW_HOME must name the flow scripts' folder, which holds the platform"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' "TRACKER_ENTRIES=$$(TRACKER_ENTRIES)" "effort=$$(SYNTH_EFFORT)" $$(SYNTH_LIBS) > $(1)/settings.txt
	@python3 flow/stamp.py $$@ $(2) $$(filter-out $$(SYNTH_RTL),$$(SYNTH_INPUTS)) $(1)/settings.txt

$(1)/egx.v: $(1)/inputs.stamp
	@echo "synthesis: egx with $$(TRACKER_ENTRIES) tracker entries, effort $$(SYNTH_EFFORT), into $(1)"
	@SYNTH_TOP=egx \
	SYNTH_LIBS="$$(SYNTH_LIBS)" \
	SYNTH_RTL="$(2)" \
	SYNTH_SDC=$$(SYNTH_SDC) \
	SYNTH_PARAMS="TRACKER_ENTRIES=$$(TRACKER_ENTRIES)" \
	SYNTH_OUT=$(1) \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	$$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/summary.txt
endef

# The RTL as it stands
$(eval $(call synth_rules,$(SYNTH_DIR),$(SYNTH_RTL)))

# -----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# -----------------------------------------------------------------------------
# The checker refuses inputs reached through a link or lying in its own
# folder, so it runs in the real folder with copies one level below.
$(EQUIV_DIR)/synth.pass: $(SYNTH_DIR)/egx.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp $(SYNTH_DIR)/egx.v $(EQUIV_DIR)/in/egx.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@echo "equivalence: reference of the RTL"
	@$(SYNTH) ref --top egx $(addprefix --lib ,$(SYNTH_LIBS)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/equiv_job.py $(EQUIV_DIR)/job.yaml $(SYNTH_LIBS)
	@echo "equivalence: netlist against the reference"
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	@grep Verdict $(EQUIV_DIR)/equiv.log
	@touch $@

# -----------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# -----------------------------------------------------------------------------
# The layout stages come after this fragment, so their folder is named here too.
FLOW_BUILD      ?= $(BUILD)/flow
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

# The final stage writes the netlist beside its layout
$(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# Functional mode: scan and test held low, scan outputs off both designs.
# The final netlist is proved equal to the synthesized netlist that the
# layout is built from, which equiv-synth proves equal to the RTL, so together
# the final netlist equals the RTL. The RTL reference is still made, for its
# macro boxes and findings.
$(EQUIV_FINAL_DIR)/final.pass: $(FLOW_BUILD)/final.v $(EQUIV_DIR)/synth.pass tools/equiv_job.py
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	@echo "equivalence: macro boxes and findings of the RTL"
	@$(SYNTH) ref --top egx $(addprefix --lib ,$(SYNTH_LIBS)) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	  --remove-port scan_out --findings $(EQUIV_FINAL_DIR)/in/ref.findings -o $(EQUIV_FINAL_DIR)/in/ref.v \
	  $(SYNTH_RTL) > $(EQUIV_FINAL_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_FINAL_DIR)/ref.log; exit 1; }
	@python3 tools/equiv_job.py $(EQUIV_FINAL_DIR)/job.yaml --netlist $(FLOW_BUILD)/final.v \
	  --reference $(SYNTH_DIR)/egx.v --remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
	  --budget 3600 $(SYNTH_LIBS)
	@echo "equivalence: final netlist against the synthesized netlist, which equiv-synth proved"
	@cd "$$(realpath $(EQUIV_FINAL_DIR))" && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; exit 1; }
	@grep Verdict $(EQUIV_DIR)/equiv.log $(EQUIV_FINAL_DIR)/equiv.log
	@touch $@

.PHONY: synth equiv-synth equiv-final FORCE
synth: $(SYNTH_DIR)/egx.v
equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-final: $(EQUIV_FINAL_DIR)/final.pass

FORCE:
