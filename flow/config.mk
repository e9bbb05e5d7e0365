# ------------------------------------------------------------------------
# config.mk    ORFS settings for naseberry_liq by flow stage
# ------------------------------------------------------------------------

export PROJECT_DIR             := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR                =  $(PROJECT_DIR)/flow
KIT_DIR                        ?= $(PROJECT_DIR)/build/kit

# ------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------

export DESIGN_NAME             =  naseberry_liq
export DESIGN_NICKNAME         =  naseberry_liq
export PLATFORM                =  asap7
export PLATFORM_DIR            =  $(KIT_DIR)/asap7

export VERILOG_FILES           =  $(RTL_FILES)
export SDC_FILE                =  $(PROJECT_DIR)/constraints/naseberry_liq.sdc
export NASEBERRY_SDC           =  $(SDC_FILE)

MACRO_NAMES                    =  fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS         =  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         =  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY         =  fake.*
export SKIP_REPORT_METRICS     =  1

# ------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------

# Synthesis maps at the slow corner. Placement and repair see both corners,
# with the SRAMs' typical view in each.
export CORNER                  =  WC
export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      =  slang
export ASAP7_USE_VT            =  LVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              =  -noabc
export SYNTH_HIERARCHICAL      =  0
export ABC_CLOCK_PERIOD_IN_PS  =  941

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# The outline is fixed at 53% starting utilization of the frozen netlist:
# synthesized cells with their scan flops, taps and end cells, and the
# SRAMs, over the core. The figures are derived once from the measured
# areas in the design specification (section 8) and lie on the site and row
# grid. start_area.tcl measures the area that they are held to.
export PRE_FLOORPLAN_TCL       =  $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL      =  $(FLOW_DIR)/start_area.tcl
export TARGET_UTILIZATION      =  0.53
export CORE_WIDTH_UM           =  298.512
export CORE_HEIGHT_UM          =  185.760
export CORE_ASPECT             =  1.6
# The core's corner lies on the site, row and M2 to M5 track grids, so
# that SRAMs at its edges and the straps sit on the same pitches as the
# rows: 0.432 um east-west (sites and M3, M5 tracks), 2.16 um
# north-south (rows and M2, M4 tracks).
export CORE_MARGIN_X_UM        =  1.296
export CORE_MARGIN_Y_UM        =  2.16

# Synthesis buffers every wide fanout for its own delay estimate (12,780
# BUFx2 cells, about 920 um2). They come out at the floorplan, and
# placement repair buffers the nets that need it from their real lengths.
export REMOVE_ABC_BUFFERS      =  1

# Wire RC fitted to run 11's extraction, read by every stage in place of
# the platform's estimates (Run 13: parasitic correlation)
export LAYER_PARASITICS_FILE   =  $(FLOW_DIR)/wire_rc.tcl

export MACRO_PLACEMENT_TCL     =  $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X       =  1.5
export MACRO_ROWS_HALO_Y       =  1.08
export PDN_TCL                 =  $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            =  $(FLOW_DIR)/feed_points.tcl

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL    =  $(FLOW_DIR)/regions.tcl
export PRE_IO_PLACEMENT_TCL    =  $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL   =  $(FLOW_DIR)/place.tcl
export IO_PLACER_H             =  M4 M6
export IO_PLACER_V             =  M5 M7
# Run 16's pin placer gathered the 519 mesh_tx pins into 47 um of the
# east edge's north half, 11 pins per um on M4 and M6, where global
# routing overflowed most. At 0.29 um a layer (six M4 and five M6 tracks)
# they fill most of the half.
export PLACE_PINS_ARGS         =  -min_distance 0.29
export PLACE_DENSITY           =  0.62
export GPL_TIMING_DRIVEN       =  1
export GPL_ROUTABILITY_DRIVEN  =  1
# With no free area to give the cells that it inflates, the placer's
# routability mode raised its target density from 0.63 to 0.88 and packed
# clusters near that (runs 20 and 25). Held to 0.72, it placed the same
# netlist with 9% less wire and the best slack of run 25's trials at its
# global-route probe (Run 25: repeatable placement, and padding trials).
export GLOBAL_PLACEMENT_ARGS   =  -routability_max_density 0.72
export TNS_END_PERCENT         =  100

# ------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING  =  1
export PRE_CTS_TCL             =  $(FLOW_DIR)/pre_clock.tcl
export POST_CTS_TCL            =  $(FLOW_DIR)/clock.tcl
# Leaf clusters of at most 12 registers within 25 um, and clock gates
# clustered four at a time within 30 um. Left to itself the tree builder
# chose clusters of 10 within 50 um and gate clusters within 84 um (run 11).
# -balance_levels is gone: this OpenROAD ignores it (CTS-0132).
export CTS_BUF_LIST            =  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS                =  -sink_clustering_enable -repair_clock_nets \
                                  -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
                                  -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
                                  -buf_list {$(CTS_BUF_LIST)}

# Every repair from here on keeps a margin in hand for the wires that come
# after it: detailed routing and the ECO stage's routing lay some nets
# longer than the estimate that a repair judged, and sign-off holds every
# pin to the Liberty slew and capacitance limits and every endpoint to 0
# ps at SS (setup) and FF (hold). The slew and capacitance margins are in
# percent of the limits (repair_design -slew_margin, -cap_margin), and the
# slack margins in ps.
export SLEW_MARGIN             =  15
export CAP_MARGIN              =  10
export HOLD_SLACK_MARGIN       =  10
export SETUP_SLACK_MARGIN      =  10

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

export MIN_ROUTING_LAYER       =  M2
export MAX_ROUTING_LAYER       =  M7
export PRE_GLOBAL_ROUTE_TCL    =  $(FLOW_DIR)/route.tcl

# Run 09's global routing kept an overflow of 17 to 70 beside the receive
# buffer's macro pairs through thirty extra passes, and then began another
# thirty. Ten passes are run, and what is left goes to the detailed router.
export GLOBAL_ROUTE_ARGS       =  -congestion_iterations 10 -congestion_report_iter_step 5 \
                                  -verbose -allow_congestion

# The tree stage repairs setup and hold on placement estimates; global
# routing repairs slew, capacitance, setup and hold again on route
# parasitics. Run 19 skipped that second repair: its worst path at global
# route (-487 ps) started at a snoop-tracker register that drove 74.5 fF
# at a 334 ps slew, a net sized at placement and routed longer.
export SKIP_INCREMENTAL_REPAIR      =  0

# The kit has no antenna diode cell (GRT-0246), so antenna repair has
# nothing to insert, and its command clears the congestion allowance that
# the global route took (estimate_parasitics then stops with EST-0005, as
# run 10's second attempt did). Global routing's check_antennas found no
# violation on run 09's tree database; sign-off's antenna check judges the
# routed wires.
export SKIP_ANTENNA_REPAIR          =  1

# ------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------

# A stage of its own (flow/stage.tcl), so that a change here keeps the
# global route. The router stops after 20 passes, and whatever is left is
# counted by sign-off. No antenna repair after it, as for global routing.
export DETAILED_ROUTE_END_ITERATION =  20
export SKIP_ANTENNA_REPAIR_POST_DRT =  1
