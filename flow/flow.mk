# -----------------------------------------------------------------------------
# flow.mk: layout stages from floorplan to GDS and hand-off
# -----------------------------------------------------------------------------

include flow/settings.mk

# PNR, the layout tool's command, comes from the tool include
BUILD      ?= build
VIEWER     ?= openroad
IR_SOLVER  ?= openroad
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
PDN_INPUTS       = $(COMMON) $(FLOW_BUILD)/2_pins.odb flow/pdn.tcl flow/pdn_grid.tcl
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
$(FLOW_BUILD)/1_floorplan.stamp: $(NETLIST) FORCE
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

# -----------------------------------------------------------------------------
# Stages after placement
# -----------------------------------------------------------------------------
LATE_COMMON  = $(COMMON) flow/corners.tcl $(SDC_FILE) $(foreach mode,$(TEST_MODES),$(MODE_SDC_DIR)/egx_$(mode).sdc) \
               $(wildcard constraints/*.tcl)
CTS_INPUTS   = $(LATE_COMMON) $(FLOW_BUILD)/5_place.odb flow/cts.tcl tools/tools.mk

.PHONY: flow-cts

flow-cts: $(FLOW_BUILD)/6_cts.odb

$(FLOW_BUILD)/6_cts.stamp: $(FLOW_BUILD)/5_place.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/6_cts.stamp
	$(call RUN_STAGE,6_cts,cts.tcl)

GRT_INPUTS   = $(LATE_COMMON) $(FLOW_BUILD)/6_cts.odb flow/global_route.tcl

.PHONY: flow-global-route

flow-global-route: $(FLOW_BUILD)/7_global_route.odb

$(FLOW_BUILD)/7_global_route.stamp: $(FLOW_BUILD)/6_cts.odb FORCE
	@$(STAMP) $@ $(GRT_INPUTS)

$(FLOW_BUILD)/7_global_route.odb: $(FLOW_BUILD)/7_global_route.stamp
	$(call RUN_STAGE,7_global_route,global_route.tcl)

ROUTE_INPUTS  = $(LATE_COMMON) $(FLOW_BUILD)/7_global_route.odb flow/route.tcl
ECO_INPUTS    = $(LATE_COMMON) $(FLOW_BUILD)/8_route.odb flow/eco.tcl
FINISH_INPUTS = $(LATE_COMMON) $(FLOW_BUILD)/9_eco.odb flow/finish.tcl

GDS_MERGE    ?= klayout

.PHONY: flow-route flow-eco flow-final flow-gds flow-final-picture

flow-route:         $(FLOW_BUILD)/8_route.odb
flow-eco:           $(FLOW_BUILD)/9_eco.odb
flow-final:         $(FLOW_BUILD)/final.odb
flow-gds:           $(FLOW_BUILD)/final.gds
flow-final-picture: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/8_route.stamp: $(FLOW_BUILD)/7_global_route.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/8_route.stamp
	$(call RUN_STAGE,8_route,route.tcl)

$(FLOW_BUILD)/9_eco.stamp: $(FLOW_BUILD)/8_route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/9_eco.stamp
	$(call RUN_STAGE,9_eco,eco.tcl)

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/9_eco.odb FORCE
	@$(STAMP) $@ $(FINISH_INPUTS)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	$(call RUN_STAGE,final,finish.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/gds.py
	$(GDS_MERGE) -zz -r flow/gds.py -rd def=$(FLOW_BUILD)/final.def -rd gds=$@ \
	  -rd tech=$(KLAYOUT_TECH_FILE) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd layouts="$(GDS_FILES)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(FLOW_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/logs/final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/final_gds.log

# -----------------------------------------------------------------------------
# Clock insertion and skew at the port registers
# -----------------------------------------------------------------------------
CLOCK_STAGE   ?= final
CLOCK_LIMITS  ?=
CLOCK_CORNERS ?= slow typical fast

# The typical corner, which the flow does not repair, is timed here only
export TYPICAL_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
                           $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

.PHONY: check-clock

check-clock: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	CLOCK_CORNERS="$(CLOCK_CORNERS)" $(PYTHON) checks/clock/check_clock.py --def $(FLOW_BUILD)/$(CLOCK_STAGE).def --sdc $(SDC_FILE) \
	  $(if $(filter final,$(CLOCK_STAGE)),--spef $(FLOW_BUILD)/final.spef) $(CLOCK_LIMITS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF_DIR    ?= $(BUILD)/handoff
MODES           = func shift capture
HANDOFF_CLOCKS  = core_clk link_clk reg_clk scan_clk
HANDOFF_CORNERS = slow typical fast
CHAIN_TABLE     = $(PYTHON) flow/chain_table.py --netlist $(FLOW_BUILD)/final.v \
                  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --chains $(FLOW_BUILD)/scan_chains.txt

.PHONY: handoff

handoff: $(FLOW_BUILD)/handoff.done

$(FLOW_BUILD)/handoff.done: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds flow/handoff.tcl flow/handoff_sdc.tcl \
         flow/lef_order.py flow/chain_table.py $(foreach mode,$(MODES),constraints/egx_$(mode).sdc) \
         $(wildcard constraints/*.tcl) flow/settings.mk
	@mkdir -p $(HANDOFF_DIR)/sdc $(FLOW_BUILD)/logs
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit -no_init -no_splash \
	  -log $(FLOW_BUILD)/logs/handoff_$(corner).log flow/handoff.tcl &&) true
	$(PYTHON) flow/lef_order.py $(FLOW_BUILD)/final.abstract.lef $(FLOW_BUILD)/pin_order.txt \
	  $(HANDOFF_DIR)/egx.lef $(HANDOFF_CLOCKS)
	$(CHAIN_TABLE) --csv $(HANDOFF_DIR)/egx_scan_chains.csv --txt $(HANDOFF_DIR)/egx_scan_chains.txt
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/egx.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF_DIR)/egx.v
	@# The kit has one set of extraction rules, so one SPEF serves every corner
	rm -f $(HANDOFF_DIR)/egx_*.spef
	cp $(FLOW_BUILD)/final.spef $(HANDOFF_DIR)/egx.spef
	@rm -f $(HANDOFF_DIR)/sdc/*.tcl
	$(foreach mode,$(MODES),HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit -no_init -no_splash \
	  -log $(FLOW_BUILD)/logs/handoff_sdc_$(mode).log flow/handoff_sdc.tcl &&) true
	@ls $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc
	touch $@

# -----------------------------------------------------------------------------
# Static drop probe
# -----------------------------------------------------------------------------
# Repeats the sign-off IR analysis of one run (IR_PROBE_RUN, which holds the
# exported layout and the instance power) outside the sign-off, with the grid
# of the current settings rebuilt on that placement when IR_PROBE_REGRID = 1,
# so that a grid can be judged before it is routed. The figures of a routed
# layout are the sign-off's, never the probe's.
IR_PROBE_RUN    ?= $(BUILD)/signoff/egx
IR_PROBE_OUT    ?= $(BUILD)/ir_probe
IR_PROBE_REGRID ?= 0
IR_PROBE_NETS   ?= VDD VSS

# The sign-off's SS supply, and ohms a square and a cut from the kit's
# setRC.tcl (resistance a um times the minimum width), M8 and M9 as M7
IR_PROBE_VOLTS   = 0.63
IR_PROBE_OHMS    = M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 \
                   M5 0.463 V5 11.8 M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
IR_PROBE_MW      = $(shell $(PYTHON) -c "import tomllib; limits = tomllib.load(open('signoff/egx.limits.toml', 'rb')); \
                   print(' '.join(f'{name} {mw}' for name, mw in limits['power']['macro_mw'].items()))")

.PHONY: ir-probe

ir-probe: flow/ir_probe.tcl flow/pdn_grid.tcl
	@mkdir -p $(IR_PROBE_OUT)
	$(foreach net,$(IR_PROBE_NETS),IR_PROBE_NET=$(net) IR_PROBE_ODB=$(IR_PROBE_RUN)/layout/final.odb \
	  IR_PROBE_POWER=$(IR_PROBE_RUN)/power/instances.tsv IR_PROBE_OUT=$(IR_PROBE_OUT) \
	  IR_PROBE_REGRID=$(IR_PROBE_REGRID) IR_PROBE_MW="$(IR_PROBE_MW)" IR_PROBE_OHMS="$(IR_PROBE_OHMS)" \
	  IR_PROBE_VOLTS=$(IR_PROBE_VOLTS) \
	  $(IR_SOLVER) -no_splash -no_init -exit flow/ir_probe.tcl > $(IR_PROBE_OUT)/$(net).log 2>&1 &&) true
	@grep -h "Worstcase IR drop" $(IR_PROBE_OUT)/*.log
	$(foreach net,$(IR_PROBE_NETS),$(PYTHON) flow/ir_layers.py $(IR_PROBE_OUT) $(net) $(IR_PROBE_VOLTS) &&) true

# -----------------------------------------------------------------------------
# Check of the hand-off views
# -----------------------------------------------------------------------------
# The views are built first when they are older than the final layout. The
# chain table is traced again and must equal the hand-off copy, so a table
# from an older netlist fails.
HANDOFF_CHECK_DIR ?= $(BUILD)/checks/handoff

.PHONY: check-handoff-views

check-handoff-views: $(FLOW_BUILD)/handoff.done
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) checks/handoff/check_lef_order.py --lef $(HANDOFF_DIR)/egx.lef \
	  --order $(FLOW_BUILD)/pin_order.txt --netlist $(HANDOFF_DIR)/egx.v \
	  --def $(FLOW_BUILD)/final.def --clocks $(HANDOFF_CLOCKS)
	$(CHAIN_TABLE) --csv $(HANDOFF_CHECK_DIR)/egx_scan_chains.csv \
	  --txt $(HANDOFF_CHECK_DIR)/egx_scan_chains.txt
	cmp $(HANDOFF_CHECK_DIR)/egx_scan_chains.csv $(HANDOFF_DIR)/egx_scan_chains.csv
	cmp $(HANDOFF_CHECK_DIR)/egx_scan_chains.txt $(HANDOFF_DIR)/egx_scan_chains.txt

# Each mode's hand-off SDC is read in a fresh session of the plain timer with
# the hand-off netlist and SPEF alone, at SS and FF. The sign-off figures are
# set beside the check's when a sign-off report exists.
HANDOFF_SDC_ARGS ?=
SIGNOFF_REPORT   ?= $(BUILD)/signoff/egx/report.json

.PHONY: check-handoff-sdc

check-handoff-sdc: $(FLOW_BUILD)/handoff.done
	@mkdir -p $(HANDOFF_CHECK_DIR)/sdc
	$(PYTHON) checks/handoff/check_handoff_sdc.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR)/sdc \
	  $(if $(wildcard $(SIGNOFF_REPORT)),--signoff $(SIGNOFF_REPORT)) $(HANDOFF_SDC_ARGS)

# -----------------------------------------------------------------------------
# Gate of the routed flow
# -----------------------------------------------------------------------------
# Every stage that routes wires on the way to final.odb leaves a report
ROUTED_ARGS    ?=
ROUTER_REPORTS ?= $(foreach stage,8_route 9_eco,$(FLOW_BUILD)/reports/$(stage).drc.rpt)

.PHONY: check-routed

check-routed: $(FLOW_BUILD)/final.odb
	$(PYTHON) checks/routed/check_routed.py --flow-build $(FLOW_BUILD) \
	  --drc $(ROUTER_REPORTS) $(ROUTED_ARGS)
