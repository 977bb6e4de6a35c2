# -----------------------------------------------------------------------------
# flow.mk: layout stages from floorplan to placement
# -----------------------------------------------------------------------------

include flow/settings.mk

# PNR, the layout tool's command, comes from the tool include
BUILD      ?= build
VIEWER     ?= openroad
SCALE      ?= convert
PYTHON     ?= python3
NETLIST    ?= $(BUILD)/synth/egx.v
SDC_FILE   ?= constraints/egx_func.sdc
FLOW_BUILD ?= $(BUILD)/flow
export FLOW_BUILD NETLIST SDC_FILE

STAMP     = $(PYTHON) flow/stamp.py
RUN_STAGE = mkdir -p $(FLOW_BUILD)/logs && \
            $(PNR) -exit -no_init -no_splash -log $(FLOW_BUILD)/logs/$(1).log flow/$(2)
COMMON    = flow/settings.mk flow/common.tcl

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(COMMON) $(NETLIST) flow/floorplan.tcl flow/scan_rules.tcl flow/macro_place.py \
                   flow/pin_order.py
PINS_INPUTS      = $(COMMON) $(FLOW_BUILD)/1_floorplan.odb flow/pins.tcl flow/pin_order.py
PDN_INPUTS       = $(COMMON) $(FLOW_BUILD)/2_pins.odb flow/pdn.tcl
SCAN_INPUTS      = $(COMMON) $(FLOW_BUILD)/3_pdn.odb $(SDC_FILE) flow/scan_swap.tcl flow/scan_rules.tcl
PLACE_INPUTS     = $(COMMON) $(FLOW_BUILD)/4_scan.odb $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl \
                   flow/scan_chains.py

.PHONY: flow-floorplan flow-pins flow-pdn flow-scan flow-place flow-picture check-floorplan FORCE

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-pins:      $(FLOW_BUILD)/2_pins.odb
flow-pdn:       $(FLOW_BUILD)/3_pdn.odb
flow-scan:      $(FLOW_BUILD)/4_scan.odb
flow-place:     $(FLOW_BUILD)/5_place.odb
flow-picture:   $(FLOW_BUILD)/5_place.png

# Stamps are rewritten only when their inputs' content changes
$(FLOW_BUILD)/1_floorplan.stamp: FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(FLOW_BUILD)/2_pins.stamp: $(FLOW_BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(PINS_INPUTS)

$(FLOW_BUILD)/3_pdn.stamp: $(FLOW_BUILD)/2_pins.odb FORCE
	@$(STAMP) $@ $(PDN_INPUTS)

$(FLOW_BUILD)/4_scan.stamp: $(FLOW_BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(SCAN_INPUTS)

$(FLOW_BUILD)/5_place.stamp: $(FLOW_BUILD)/4_scan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.stamp
	$(call RUN_STAGE,1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_pins.odb: $(FLOW_BUILD)/2_pins.stamp
	$(call RUN_STAGE,2_pins,pins.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.stamp
	$(call RUN_STAGE,3_pdn,pdn.tcl)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/4_scan.stamp
	$(call RUN_STAGE,4_scan,scan_swap.tcl)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/5_place.stamp
	$(call RUN_STAGE,5_place,place.tcl)

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit \
	  flow/picture.tcl > $(FLOW_BUILD)/logs/$*_picture.log 2>&1
	$(SCALE) $(FLOW_BUILD)/$*.full.png -resize $(PICTURE_WIDTH)x $@

# -----------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# -----------------------------------------------------------------------------
check-floorplan: $(FLOW_BUILD)/5_place.odb
	$(PYTHON) checks/floorplan/check_floorplan.py --def $(FLOW_BUILD)/5_place.def \
	  --settings flow/settings.mk --chains $(FLOW_BUILD)/scan_chains.txt \
	  --pins $(FLOW_BUILD)/pin_order.txt --lef $(SC_LEF) $(ADDITIONAL_LEFS) --pending signoff/pending
