# -----------------------------------------------------------------------------
# settings.mk: layout settings of egx by flow stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
export PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF             = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS    = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_NAMES        = fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export LIB_DIR            = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES          = $(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                            $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export MAKE_TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE         = asap7sc7p5t
export NUM_CORES          = 8

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is fixed at the RTL freeze: the chip floorplan, the switch's pin
# edge and the LEF depend on it. It was sized from the netlist of the frozen
# RTL at 60 % start utilization in a 2.7:1 core (plan, section 10.1), with a
# margin of whole rows that keeps the rows in step with the M2 track pattern.
# DIE_AREA and CORE_AREA are x0 y0 x1 y1 in um, as in OpenROAD.
export DIE_AREA           = 0 0 507.384 190.350
export CORE_AREA          = 2.160 2.160 505.224 188.190
export PORT_BAND          = 16
export LOGIC_BAND_MIN     = 20
export MACRO_HALO         = 2.0
export FIFO_CHANNEL       = 24.0
export CHANNEL_MOUTH      = 6.0
export CHANNEL_MIN        = 14.0
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
export PIN_LAYERS_SOUTH   = M3 M5 M7
export PIN_LAYERS_NORTH   = M5 M7
export PIN_LAYER_CLOCK    = M7
export PIN_SAME_LAYER_GAP = 0.20
export PIN_CLOCK_GAP      = 2.0
export CLOCK_ENTRY        = u_mux_core.* u_mux_link.* u_occ_core.* u_occ_link.*
export CLOCK_ENTRY_SIZE   = 16 12

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Strap sets: layer width spacing pitch offset (um)
export PDN_M5             = M5 0.120 0.072 5.400 0.300
export PDN_M6             = M6 0.288 0.096 5.400 0.513
export PDN_M7             = M7 0.544 0.160 10.800 2.000
export PDN_M8             = M8 1.600 1.000 10.800 4.000
export PDN_M9             = M9 1.600 1.000 10.800 4.000
export PDN_MACRO_M5       = M5 0.120 0.072 2.160 0.540
export PDN_REGFILE_M7     = M7 0.544 0.160 2.700 0.300
export REGFILE_NAMES      = fakeregfile_64x64
export PDN_CUT_M6_M7      = 0.078
export PDN_CUT_M8_M9      = 0.114
export PDN_PIN_LAYERS     = M8 M9
export M8_RESISTANCE      = 8.4e-3
export M9_RESISTANCE      = 8.9e-3

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
export SCAN_CHAINS        = 80
export SCAN_MAX_LENGTH    = 400
export SCAN_SKIP          = u_occ_core* u_occ_link* u_rst_sync*
export SCAN_FIRST_STAGE   = *stage1_q* *sync_stage1*
export SCAN_CLOCKS        = core_clk link_clk reg_clk
export SCAN_ENABLE_FANOUT = 24
export SCAN_BUFFER        = BUFx4_ASAP7_75t_R
# Enable buffers above the leaves drive nets that span a part of the die
export SCAN_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Scan flops come from the swap only, and DFFHQx4 has no scan twin
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export PLACE_DENSITY      = 0.66
# Fixed so that runs repeat; setup TNS moves by a factor of four between seeds
export PLACE_SEED         = 2
export PORT_BUFFER        = BUFx2_ASAP7_75t_R
export PICTURE_WIDTH      = 1200
export PICTURE_RESOLUTION = 0.12

# -----------------------------------------------------------------------------
# Corners after placement
# -----------------------------------------------------------------------------
# SS sets the units and repairs setup, FF repairs hold. The macro views are
# typical only and serve both corners. The kit ships SIMPLE_RVT's FF view twice
# under two dates, so only one copy is read.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(LIB_FILES)
export FAST_LIB_FILES     = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
                            $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
export CTS_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER    = BUFx24_ASAP7_75t_SL
export CTS_WIRE_LAYER     = M7
export CTS_CLOCK_LAYERS   = M6-M7
# Bounds in ps. The skew bound leaves 20 ps of the 60 ps at the port
# registers to routing, and the tool include passes both to the tree builder.
export CTS_MAX_SKEW       = 40
export CTS_MAX_SLEW       = 60
export CTS_LATENCY_BUFFER = BUFx4_ASAP7_75t_SL
export LATENCY_STEP       = 10
export LATENCY_MAX_CELLS  = 40
export MACRO_CLOCK_PINS   = clk wclk rclk
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export SETUP_MARGIN       = 5
export HOLD_MARGIN        = 10
# Every macro input needs about 50 ps of hold, so hold cells may add 40 %
export HOLD_BUFFER_PCT    = 40
export HOLD_CELLS         = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Shift and capture join func once the tree is built
export TEST_MODES         = shift capture
export MODE_SDC_DIR       = constraints
# Clock controller registers, clocked from their test mux's functional input
export OCC_FLOPS          = u_occ_core.* u_occ_link.*
export SCAN_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_SL
# One scan flop in this many gives a domain's mean scan_clk arrival
export SCAN_BALANCE_SAMPLE = 10

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
export ROUTE_ITERATIONS   = 64
# Each threshold voltage has its own implant layer, so fillers of all three
# are offered.
FILL_MASTERS              = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS         = $(foreach vt,R L SL,$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))
export PHYSICAL_CELLS     = TAPCELL_ASAP7_75t_R $(FILL_CELLS)

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The kit has no layouts of its SRAM and register file abstracts, which stay
# empty cells in the GDS.
export KLAYOUT_TECH_FILE  = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES          = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY    = ^fake

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------
# Hold endpoints under the margin (ps) at any corner get delay cells at their
# load pins, at most ECO_HOLD_MAX_CELLS each.
# The reroute of the touched nets moved a neighbouring endpoint by 5.3 ps in
# run route-2, so the margin covers that much
export ECO_HOLD_MARGIN    = 10
export ECO_HOLD_CELL      = HB1xp67_ASAP7_75t_R
export ECO_HOLD_MAX_CELLS = 3
# Run signoff-2 read scan_in hold at FF 13 ps worse than the flow, whose
# reference register for the mean arrival differs from sign-off's there
export ECO_SCAN_INPUTS       = scan_in*
export ECO_SCAN_INPUT_MARGIN = 25
