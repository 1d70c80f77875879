# ============================================================================
# config.mk : layout settings of the top
# ============================================================================

export DESIGN_NAME        = aladfar_acq
export PLATFORM           = asap7
export PLATFORM_DIR       = $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR        = $(TOP_BUILD)
export TOP_FLOW_DIR       = flow/aladfar_acq

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partition's own abstract replaces the stand-in as soon as it exists.
PARTITION_BUILD           = build/flow/acq_port
STANDIN_DIR               = $(TOP_BUILD)/standin
PARTITION_LEF_FOUND       = $(firstword $(shell find $(PARTITION_BUILD) -name 'acq_port*.lef' 2>/dev/null | sort))
PARTITION_LIB_FOUND       = $(firstword $(shell find $(PARTITION_BUILD) -name 'acq_port*slow*.lib' 2>/dev/null | sort))
export PARTITION_LEF      = $(or $(PARTITION_LEF_FOUND),$(STANDIN_DIR)/acq_port.lef)
export PARTITION_LIB      = $(or $(PARTITION_LIB_FOUND),$(STANDIN_DIR)/acq_port.lib)
STANDIN_SIZE              = --width 60 --height 100 --strap-pitch 10.8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_VT           = RVT LVT
TOP_SOURCES               = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
SRAM_LIB                  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SRAM_LEF                  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_SDC_FILE              = $(firstword $(wildcard constraints/aladfar_acq/flow.sdc) $(TOP_FLOW_DIR)/top_standin.sdc)

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------
export TECH_LEF           = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF             = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                            $(SRAM_LEF) $(PARTITION_LEF)
export LIB_FILES          = $(foreach vt,R L,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)) \
                            $(SRAM_LIB) $(PARTITION_LIB)
# fast corner for the tree and later; the SRAM has its typical view only
PARTITION_LIB_FAST        = $(or $(firstword $(wildcard $(PARTITION_BUILD)/acq_port_fast.lib)),$(PARTITION_LIB))
# The platform has a second fast SIMPLE library (250407); the views and
# sign-off take the 211120 set at every corner.
export LIB_FILES_FF       = $(filter-out %_250407.lib.gz,$(foreach vt,R L,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_FF_nldm_*.lib*))) \
                            $(SRAM_LIB) $(PARTITION_LIB_FAST)
PARTITION_LIB_TYPICAL     = $(or $(firstword $(wildcard $(PARTITION_BUILD)/acq_port_typical.lib)),$(PARTITION_LIB))
export LIB_FILES_TT       = $(foreach vt,R L,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_*.lib*)) \
                            $(SRAM_LIB) $(PARTITION_LIB_TYPICAL)
export SET_RC_TCL         = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS        = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*
export SDC_FILE           = $(TOP_SDC_FILE)
export OCV_DERATE         = 0.05

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# x from the west edge: SRAM 0, SRAM channel, SRAM 1, then partitions with a
# channel on either side of each; y from the south edge: spine, partitions,
# pin gap. The die follows from these and the partition's outline.
export PLACE_SITE         = asap7sc7p5t
export SITE_WIDTH         = 0.054
export FP_CORE_MARGIN_X   = 1.296
# rows left out over the partitions for the north pins, then under the spine
export CORE_MARGIN_ROWS   = 8 4
# rows over the partitions for the north ports' buffers
export FP_NORTH_BAND_ROWS = 12
export FP_SPINE_HEIGHT    = 52
# eight partitions, four SRAMs and their channels need at least this width
export CORE_MIN_WIDTH     = 600
export FP_PARTITION_CHANNEL = 6
export FP_SRAM_CHANNEL    = 12
export FP_CHANNEL_MAX     = 12
export FP_GRID_X          = 0.432
export FP_GRID_Y          = 0.27
export FP_PARTITION_MASTER = acq_port
export FP_PARTITION_NAME  = u_port([0-9]+)
export FP_SRAM_MASTER     = fakeram_256x128
export FP_SRAM_NAME       = u_sram([0-9]+)
# SRAM k at the west (0, 1) or east (2, 3) end, from the die edge inwards
export FP_SRAM_WEST       = 0:MY 1:R0
export FP_SRAM_EAST       = 3:R0 2:MY
export FP_SRAM_HALO       = 1.08
export FP_PARTITION_HALO  = 0.54
export FP_SPINE_GUIDES    = none
export FP_SPINE_CENTRE_UNITS = ^u_state_engine\W ^g_queue\W
export FP_SPINE_CENTRE_WIDTH = 140
export FP_SPINE_WEST_UNITS = ^u_axis_rx\W ^u_status_tx\W
export FP_SPINE_WEST_WIDTH = 100
export FP_SRAM_MOUTH_STRIP = 8.1
export FP_RAM_PORT_NAME   = ^g_ram_port\W+([0-9]+)\W+u_ram_port\W
# a third of the M7 tracks, kept in stripes for the chip's buses; the
# floorplan sets the pitch near this one and the phase
export FP_M7_STRIPE_PITCH = 19.2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
# clock trunks; register and macro clock pins take any layer
export CLOCK_MIN_ROUTING_LAYER = M4
export TAP_CELL_NAME      = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_EDGE_LAYER_NS  = M5
export PIN_EDGE_LAYER_WE  = M4
# north and south port pins stand over or under their partition's pins
export PIN_NORTH          = p0_rx_sym p0_rx_valid p0_rx_sob p0_rx_sob_lane p0_clk_rx_h p0_clk_rx_l \
                            p1_rx_sym p1_rx_valid p1_rx_sob p1_rx_sob_lane p1_clk_rx_h p1_clk_rx_l \
                            p2_rx_sym p2_rx_valid p2_rx_sob p2_rx_sob_lane p2_clk_rx_h p2_clk_rx_l \
                            p3_rx_sym p3_rx_valid p3_rx_sob p3_rx_sob_lane p3_clk_rx_h p3_clk_rx_l \
                            p4_rx_sym p4_rx_valid p4_rx_sob p4_rx_sob_lane p4_clk_rx_h p4_clk_rx_l \
                            p5_rx_sym p5_rx_valid p5_rx_sob p5_rx_sob_lane p5_clk_rx_h p5_clk_rx_l \
                            p6_rx_sym p6_rx_valid p6_rx_sob p6_rx_sob_lane p6_clk_rx_h p6_clk_rx_l \
                            p7_rx_sym p7_rx_valid p7_rx_sob p7_rx_sob_lane p7_clk_rx_h p7_clk_rx_l
export PIN_NORTH_ORDER    = p0_rx_sym p1_rx_sym p2_rx_sym p3_rx_sym p4_rx_sym p5_rx_sym p6_rx_sym p7_rx_sym
export PIN_SOUTH          = p0_seed p0_seed_valid p0_rst_n p0_scan_in p0_scan_out \
                            p1_seed p1_seed_valid p1_rst_n p1_scan_in p1_scan_out \
                            p2_seed p2_seed_valid p2_rst_n p2_scan_in p2_scan_out \
                            p3_seed p3_seed_valid p3_rst_n p3_scan_in p3_scan_out \
                            p4_seed p4_seed_valid p4_rst_n p4_scan_in p4_scan_out \
                            p5_seed p5_seed_valid p5_rst_n p5_scan_in p5_scan_out \
                            p6_seed p6_seed_valid p6_rst_n p6_scan_in p6_scan_out \
                            p7_seed p7_seed_valid p7_rst_n p7_scan_in p7_scan_out
export PIN_SOUTH_CENTRE   = clk_core
export PIN_WEST           = s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready \
                            m_axis_tdata m_axis_tvalid m_axis_tready \
                            rst_core_n scan_clk scan_en test_mode scan_in scan_out
export PIN_WEST_PITCH     = 0.192
export PIN_TRACK_PITCH    = 0.048
export PIN_TRACKS         = 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# rails on M1 and M2, M5 and M6 straps as the stock grid, M7 straps between
# the reserved stripes, M8 and M9 mesh under the bump array
export PDN_RAIL_WIDTH     = 0.018
export PDN_M5_WIDTH       = 0.12
export PDN_M5_SPACING     = 0.072
export PDN_M5_PITCH       = 2.16
export PDN_M5_OFFSET      = 1.5
export PDN_M6_WIDTH       = 0.288
export PDN_M6_SPACING     = 0.096
export PDN_M6_PITCH       = 4.32
export PDN_M6_OFFSET      = 1.504
export PDN_M7_WIDTH       = 0.544
export PDN_M7_SPACING     = 1.6
export PDN_M7_CLEARANCE   = 1.0
export PDN_PARTITION_M6_WIDTH   = 0.544
export PDN_PARTITION_M6_SPACING = 0.096
export PDN_PARTITION_M6_PITCH   = 2.16
export PDN_PARTITION_M7_WIDTH   = 0.544
export PDN_PARTITION_M7_SPACING = 0.4
export PDN_PARTITION_M7_PAIRS   = 5
export PDN_M8_WIDTH       = 1.6
export PDN_M8_SPACING     = 1.2
export PDN_M8_PITCH       = 5.6
export PDN_M8_OFFSET      = 2.0
export PDN_M9_WIDTH       = 1.6
export PDN_M9_SPACING     = 1.2
export PDN_M9_PITCH       = 5.6
export PDN_M9_OFFSET      = 2.0
export PDN_CUT_PITCH_M6_M7 = 0.078
export PDN_CUT_PITCH_M8_M9 = 0.114
# bump array: VDD and VSS alternate along each row, rows alternate phase
export BUMP_PITCH_X       = 40
export BUMP_PITCH_Y       = 40
export BUMP_PAD           = 16
export POWER_SUPPLY       = 0.70
export POWER_PARTITION_MW = 18.04
export POWER_SRAM_MW      = 3
export IR_LIMIT_PCT       = 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every flop of the top is on clk_core, so all four chains take it.
# Synchronizer first stages stay plain flops.
export SCAN_FLOP_SWAP     = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_KEEP_REGEX    = sync[^.]*\.stage(\\?\[[0-9]+\\?\])?\$$
export SCAN_ENABLE_PORT   = scan_en
export SCAN_IN_PORTS      = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT_PORTS     = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SCAN_CORE_CLOCK    = clk_core
export SCAN_CORE_CHAINS   = 0 1 2 3
export SCAN_PORT_CHAINS   = none

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# test mux cells held beside the clk_core pin through global placement
export CLOCK_ANCHORS      = clk_core:south
export CLOCK_ANCHOR_DEPTH = 1
export CLOCK_ANCHOR_GROUPS = clk_core=^u_core_clk_mux\.
export PORT_BUFFER        = BUFx4_ASAP7_75t_R
export PORT_BUFFER_SKIP   = ^(clk_core|scan_clk|p[0-7]_clk_rx_[hl])$$
export PLACE_DENSITY      = 0.55
export PLACE_SEED         = 1
export PLACE_SLACK_TARGET = 47

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export GRT_ADJUSTMENT     = 0.25
export GRT_MAP_BIN        = 5.4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion and skew of clk_core count from its pin to the registers inside
# the partitions, whose views give their own part.
export CTS_MAX_SKEW       = 50
export CTS_MAX_SLEW       = 60
export CTS_LATENCY_LIMIT  = 600
export CTS_SKEW_LIMIT     = 100
export CTS_CHECK_CLOCKS   = clk_core scan_clk
export SRAM_CLOCK_PIN     = clk
# each SRAM hangs two levels above a leaf of its own port's registers
export SRAM_CLOCK_SOURCE  = ^g_ram_port\W+%d\W+u_ram_port\W
export SRAM_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LEVELS  = 2
export HOLD_MARGIN        = 5

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export ROUTE_SETUP_MARGIN = 10
export ROUTE_TIME_LIMIT   = 2400
export FILL_CELLS         = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export GDS_FILES          = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
export GDS_ALLOW_EMPTY    = fakeram.*
PARTITION_GDS             = $(wildcard $(PARTITION_BUILD)/6_final.gds)
KLAYOUT_TECH_FILE         = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LAYER_MAP             =

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------
# New cells keep a free site on each side and are spread to a density of
# 0.6 before legalising, because packed beside the state engine they left
# more nets than tracks. The first setup repair only sizes, swaps and
# rebuilds cones, so that buffers, each a new net, go only where these fall
# short.
export ECO_PADDING          = 1
export ECO_DENSITY          = 0.6
export ECO_SETUP_FIRST_ARGS = -skip_buffering -skip_gate_cloning

# ----------------------------------------------------------------------------
# ECO 2
# ----------------------------------------------------------------------------
# The patch adds one OR gate beside the register that it drives, so it is
# neither spread nor repaired. The repairs' margins would otherwise buffer
# 28 old nets (4 for slew, 24 for hold) whose paths met timing in ECO 1's
# sign-off.
ECO_SETTINGS_eco2 = ECO_DENSITY=0 ECO_REPAIR=0 ECO_KEEP_TRIMMED=1
