# -----------------------------------------------------------------------------
# checks.mk: scan, capture and cell mix checks of the netlist
# -----------------------------------------------------------------------------

# SIM and SIM_NETLIST_OPTIONS come from the tool include, FLOW_BUILD, SC_LEF
# and ADDITIONAL_LEFS from the flow
CHECK_STAGE    ?= final
CHECK_BUILD    ?= $(BUILD)/checks
CHECK_NETLIST  ?= $(CHECK_BUILD)/$(CHECK_STAGE).v
CHECK_CHAINS   ?= $(FLOW_BUILD)/scan_chains.txt
SLVT_LIMIT     ?= 35
CAPTURE_ARGS   ?=
NETLIST_WRITER ?= openroad

.PHONY: check-scan check-capture check-cells check-xprop check-abort-mutants

# -----------------------------------------------------------------------------
# Netlist of a layout stage
# -----------------------------------------------------------------------------
$(CHECK_BUILD)/%.v: $(FLOW_BUILD)/%.odb checks/scan/write_netlist.tcl
	@mkdir -p $(CHECK_BUILD)
	@CHECK_DEF=$(FLOW_BUILD)/$*.def CHECK_NETLIST=$@ $(NETLIST_WRITER) -threads 1 -no_init -no_splash -exit \
	  checks/scan/write_netlist.tcl > $(CHECK_BUILD)/$*.log 2>&1 || { tail -5 $(CHECK_BUILD)/$*.log; exit 1; }
	@grep "^netlist:" $(CHECK_BUILD)/$*.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check-scan: $(CHECK_NETLIST)
	@SIM="$(SIM)" SIM_NETLIST_OPTIONS="$(SIM_NETLIST_OPTIONS)" checks/scan/run.sh \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(CHECK_BUILD)/scan

check-capture: $(CHECK_NETLIST)
	@SIM="$(SIM)" SIM_NETLIST_OPTIONS="$(SIM_NETLIST_OPTIONS)" checks/capture/run.sh \
	  --netlist $(CHECK_NETLIST) --work $(CHECK_BUILD)/capture $(CAPTURE_ARGS)

check-cells: $(CHECK_NETLIST)
	@python3 checks/cells/check_cells.py --netlist $(CHECK_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --limit $(SLVT_LIMIT)

# Four-state simulation of the RTL: no control output unknown after reset
check-xprop:
	@SIM="$(SIM)" checks/xprop/run.sh --work $(CHECK_BUILD)/xprop

# Hand mutants of the abort logic against the abort runs of both benches
check-abort-mutants:
	@SIM="$(SIM)" python3 checks/mutants/abort_mutants.py --work $(CHECK_BUILD)/abort_mutants
