# ============================================================================
# config.mk : layout settings of the port partition
# ============================================================================

export DESIGN_NAME         = acq_port
export PLATFORM            = asap7
export PLATFORM_DIR        = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_VT            = RVT LVT SLVT
export SYNTH_EFFORT        = high
export SYNTH_RTL_DIRS      = rtl/common rtl/port
export SYNTH_BLACKBOXES    =

# ----------------------------------------------------------------------------
# Libraries and views
# ----------------------------------------------------------------------------
export TECH_LEF            = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF              = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export LIB_FILES           = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                             $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
export SET_RC_TCL          = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS         = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts the netlist with its flops already as scan flops.
export CORE_UTILIZATION    = 58
# outline goal of the specification, um2
export DIE_AREA_GOAL       = 10420
# Width for a 4:1 top outline: eight partitions of width w and about
# 145 um of SRAM bands and channels against four times (h + 57 um) of
# height, with w * h the area at 58% (9,800 um2 at 39,000 cells), give w
# of about 75 um. At 75 um the top came out at 3.87:1 (run P4), and 77 um
# brings it to 4:1.
export CORE_MIN_WIDTH      = 77
export PLACE_SITE          = asap7sc7p5t
export ROW_HEIGHT          = 0.27
export SITE_WIDTH          = 0.054
# rows left free above the core (the north pin strip) and below it
export CORE_MARGIN_ROWS    = 4 2
export CORE_MARGIN_X       = 0.216
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5
export TAP_CELL_NAME       = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE        = 25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_LAYER           = M5
export PIN_TRACK_PITCH     = 0.048
export PIN_TRACK_OFFSET    = 0.012
export PIN_TRACKS          = 2
export PIN_CLOCK_GAP       = 4
export PIN_NORTH           = rx_sym rx_valid rx_sob rx_sob_lane
export PIN_NORTH_CENTRE    = clk_rx_h clk_rx_l
export PIN_SOUTH_WEST      = seed seed_valid
export PIN_SOUTH_CENTRE    = time_count req_valid req_data req_credit rsp_valid rsp_data rsp_credit port_status
export PIN_SOUTH_CLOCK     = clk_core
export PIN_SOUTH_EAST      = scan_clk scan_en test_mode scan_in scan_out rst_n rst_core_n

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 strap pairs (VDD, VSS) are the partition's supply pins. North pins keep
# to the tracks between the pairs, so the pair pitch sets the width cost.
export PDN_RAIL_WIDTH      = 0.018
export PDN_STRAP_WIDTH     = 0.12
export PDN_STRAP_SPACING   = 0.072
export PDN_STRAP_PITCH     = 5.4
export PDN_STRAP_OFFSET    = 2.7
export PDN_STRAP_CLEARANCE = 0.048

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_FLOP_SWAP      = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
# First stages of the synchronizers and the rate mux's select chains stay
# plain flops; names in the database carry their brackets escaped.
export SCAN_KEEP_REGEX     = sync[^.]*\.stage(\\?\[[0-9]+\\?\])?\$$|^u_rate_mux\.
export SCAN_ENABLE_PORT    = scan_en
export SCAN_IN_PORTS       = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT_PORTS      = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
# chains 0 to 2 take the port clock, chain 3 the core clock
export SCAN_CORE_CLOCK     = clk_core
export SCAN_CORE_CHAINS    = 3
export SCAN_PORT_CHAINS    = 0 1 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export OCV_DERATE          = 0.05
export PLACE_DENSITY       = 0.70
export PLACE_SEED          = 1
export PLACE_SETUP_MARGIN  = 0
export PLACE_KEEP_VT       = 1
# share of area that one percent of period is worth in repair
export PLACE_AREA_PER_PERIOD = 1.2
# clock pins whose rate and test muxes are held beside them
export CLOCK_ANCHORS       = clk_rx_h:north clk_core:south
export CLOCK_ANCHOR_DEPTH  = 2
export CLOCK_ANCHOR_GROUPS = clk_rx_h=^u_rate_mux\.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Slow and fast libraries stand side by side from the tree on, so that hold
# is repaired at the fast corner too.
export REPAIR_CORNERS      = slow fast
export PORT_BUFFER         = BUFx4_ASAP7_75t_R
export CTS_WIRE_LAYER      = M5
export CTS_TRUNK_LAYERS    = M4-M5
export CTS_ROOT_BUF        = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST        = BUFx12f_ASAP7_75t_L
# skew limit with room for routing under the 80 ps of the port domain
export CTS_MAX_SKEW        = 50
# slew at SS that keeps the clock pins under 60 ps at TT
export CTS_MAX_SLEW        = 70
export CTS_CLUSTER_SIZE    = 25
export CTS_SKIP_NETS       = clk_rx_h clk_rx_l
# clock gate of the north input registers, on the output of the root buffer
export CTS_EARLY_GATES     = u_rx_capture.u_symbol_gate.u_icg
# seed output registers, on buffers of their own fed from the tree three
# levels up; seed_valid on a buffer alone
export CTS_EARLY_REGISTERS = ^u_seed_out\.seed
export CTS_EARLY_LEVELS    = 3
export CTS_EARLIEST_REGISTERS = ^u_seed_out\.seed_valid
export CTS_SETUP_MARGIN    = 0
# hold margin over the 8 ps uncertainty, for the top's flat timing
export HOLD_SLACK_MARGIN   = 5
export HOLD_DELAY_CELLS    = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_BUFFER_PERCENT = 40
# rate mux select flops, on the rate pins ahead of the tree
export REPORT_CLOCK_EXCLUDE = ^u_rate_mux\.

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export GRT_ADJUSTMENT      = 0.25
export GRT_SETUP_MARGIN    = 0
# Detailed routing starts from global routes at least this near timing
# (ps). The seed outputs miss by about 45 ps at global route: their budget
# leaves 348 ps for insertion, clock to output and the port buffer, and the
# tree alone takes 262 ps to them.
export GRT_LEAST_SETUP     = -50
export GRT_LEAST_HOLD      = -5
export RCX_RULES           = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTE_REPAIR_ROUNDS = 1
export ROUTE_SETUP_MARGIN  = 0
# threshold swap after routing: slack aimed at (SS) and hold kept (FF), ps
export ROUTE_SWAP_TARGET   = 6
export ROUTE_SWAP_HOLD_FLOOR = 15

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export FILL_CELLS          = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH        = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES           = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
