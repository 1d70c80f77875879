# ============================================================================
# level.mk : synthesis and layout steps of one hardened level
# ============================================================================

ifndef LEVEL
$(error LEVEL is not given)
endif

SHELL             := /bin/bash
ROOT              := $(CURDIR)
include tools/tools.mk
include flow/$(LEVEL)/config.mk

FLOW_DIR          := $(ROOT)/flow
export RESULTS_DIR := $(ROOT)/build/flow/$(LEVEL)
LOG_DIR           := $(RESULTS_DIR)/logs
SYNTH_DIR         := $(RESULTS_DIR)/1_synth

# The constraints engineer's flow SDC once it exists, else a scratch copy.
SDC_FILE          ?= $(firstword $(wildcard $(ROOT)/constraints/$(LEVEL)/flow.sdc) $(ROOT)/build/flow/scratch/$(LEVEL).sdc)
export SDC_FILE
SDC_DEPS          := $(wildcard $(ROOT)/constraints/$(LEVEL)/*.sdc)
RTL_SOURCES       := $(wildcard $(addsuffix /*.sv,$(SYNTH_RTL_DIRS)))
RTL_FILES         ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
NETLIST           := $(SYNTH_DIR)/synth.v
SYNTH_SDC_DIRS    ?= $(ROOT)/constraints/$(LEVEL) /opt/signoff

# Settings of each step; a step runs again when its own settings change.
STEP_VARS_synth      := SYNTH_VT SYNTH_EFFORT SYNTH_BLACKBOXES SYNTH_MACRO_LIBS RTL_FILES SDC_FILE SYNTH_SDC_DIRS
STEP_VARS_floorplan  := CORE_UTILIZATION CORE_MIN_WIDTH CORE_MARGIN_ROWS CORE_MARGIN_X \
                        MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL_NAME TAP_DISTANCE \
                        PIN_TRACK_PITCH PIN_TRACK_OFFSET PIN_TRACKS PIN_CLOCK_GAP PIN_NORTH \
                        PIN_NORTH_CENTRE PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH \
                        PDN_STRAP_OFFSET PDN_STRAP_CLEARANCE SCAN_FLOP_SWAP SCAN_KEEP_REGEX
STEP_VARS_pdn        := PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH PDN_STRAP_OFFSET
STEP_VARS_pins       := PIN_LAYER PIN_TRACK_PITCH PIN_TRACK_OFFSET PIN_TRACKS PIN_CLOCK_GAP \
                        PIN_NORTH PIN_NORTH_CENTRE PIN_SOUTH_WEST PIN_SOUTH_CENTRE \
                        PIN_SOUTH_CLOCK PIN_SOUTH_EAST PDN_STRAP_CLEARANCE
STEP_VARS_scan       := SCAN_FLOP_SWAP SCAN_KEEP_REGEX SCAN_ENABLE_PORT
STEP_VARS_place      := OCV_DERATE PLACE_DENSITY PLACE_SEED PLACE_SETUP_MARGIN PLACE_KEEP_VT \
                        PLACE_AREA_PER_PERIOD CLOCK_ANCHORS \
                        CLOCK_ANCHOR_DEPTH CLOCK_ANCHOR_GROUPS SCAN_IN_PORTS \
                        SCAN_OUT_PORTS SCAN_CORE_CLOCK SCAN_CORE_CHAINS SCAN_PORT_CHAINS \
                        CTS_EARLY_GATES CTS_EARLY_REGISTERS
STEP_VARS_cts        := REPAIR_CORNERS PORT_BUFFER CTS_WIRE_LAYER CTS_TRUNK_LAYERS CTS_ROOT_BUF CTS_BUF_LIST \
                        CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_SKIP_NETS CTS_EARLY_GATES CTS_EARLY_REGISTERS CTS_EARLIEST_REGISTERS \
                        CTS_EARLY_LEVELS CTS_SETUP_MARGIN \
                        HOLD_SLACK_MARGIN HOLD_DELAY_CELLS HOLD_BUFFER_PERCENT
STEP_VARS_groute     := REPAIR_CORNERS GRT_ADJUSTMENT GRT_SETUP_MARGIN GRT_LEAST_SETUP GRT_LEAST_HOLD \
                        HOLD_SLACK_MARGIN HOLD_DELAY_CELLS HOLD_BUFFER_PERCENT
STEP_VARS_route      := REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES ROUTE_REPAIR_ROUNDS ROUTE_SWAP_TARGET ROUTE_SWAP_HOLD_FLOOR \
                        ROUTE_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS HOLD_BUFFER_PERCENT
STEP_VARS_final      := REPAIR_CORNERS FILL_CELLS RCX_RULES
STEP_VARS_gds        := KLAYOUT_TECH GDS_FILES

SETTINGS          := $(RESULTS_DIR)/settings
COMMON_TCL        := $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/edge.tcl \
                     $(FLOW_DIR)/common/clock.tcl
REPORT_TCL        := $(FLOW_DIR)/common/report.tcl

.PHONY: synth floorplan pdn pins scan place abstract placed-checks check image netlist equiv versions run FORCE \
        cts groute route final gds views routed-equiv
synth:     $(NETLIST)
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
pdn:       $(RESULTS_DIR)/2_2_pdn.odb
pins:      $(RESULTS_DIR)/2_3_pins.odb
scan:      $(RESULTS_DIR)/2_4_scan.odb
place:     $(RESULTS_DIR)/3_2_place.odb
cts:       $(RESULTS_DIR)/4_cts.odb
groute:    $(RESULTS_DIR)/5_1_grt.odb
route:     $(RESULTS_DIR)/5_2_route.odb
final:     $(RESULTS_DIR)/6_final.odb
gds:       $(RESULTS_DIR)/6_final.gds
views:     $(RESULTS_DIR)/6_views.done
versions:
	$(tools_version_check)

# a script of one's own on a saved step: make ... run SCRIPT=F DB=STEP
run:
	LOAD_DB=$(RESULTS_DIR)/$(DB).odb $(PNR) $(SCRIPT)

# A step runs again when the content of its scripts or sources changes, not
# their dates, so a fresh checkout reuses a build folder that matches it.
STEP_FILES_synth     = $(RTL_FILES) $(SDC_FILE) $(SDC_DEPS) tools/synth.tcl
STEP_FILES_floorplan = $(FLOW_DIR)/$(LEVEL)/floorplan.tcl $(COMMON_TCL)
STEP_FILES_pdn       = $(FLOW_DIR)/$(LEVEL)/pdn.tcl $(COMMON_TCL)
STEP_FILES_pins      = $(FLOW_DIR)/$(LEVEL)/pins.tcl $(COMMON_TCL)
STEP_FILES_scan      = $(FLOW_DIR)/$(LEVEL)/scan.tcl $(COMMON_TCL)
STEP_FILES_place     = $(FLOW_DIR)/$(LEVEL)/place.tcl $(COMMON_TCL)
STEP_FILES_cts       = $(FLOW_DIR)/$(LEVEL)/cts.tcl $(COMMON_TCL) $(REPORT_TCL)
STEP_FILES_groute    = $(FLOW_DIR)/$(LEVEL)/groute.tcl $(COMMON_TCL) $(REPORT_TCL)
STEP_FILES_route     = $(FLOW_DIR)/$(LEVEL)/route.tcl $(COMMON_TCL) $(REPORT_TCL)
STEP_FILES_final     = $(FLOW_DIR)/$(LEVEL)/final.tcl $(COMMON_TCL) $(REPORT_TCL)
STEP_FILES_gds       = $(FLOW_DIR)/common/gds.py
STEP_FILES_abstract  = $(FLOW_DIR)/$(LEVEL)/abstract.tcl $(COMMON_TCL)

$(SETTINGS)/%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach v,$(STEP_VARS_$*),'$(v)=$($(v))') > $@.new
	@$(if $(strip $(STEP_FILES_$*)),cd $(ROOT) && md5sum $(patsubst $(ROOT)/%,%,$(STEP_FILES_$*)) >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_LEVEL       = $(SYNTH) level $(LEVEL) sdc $(SDC_FILE) out $(1) vt "$(SYNTH_VT)" \
                    blackbox "$(SYNTH_BLACKBOXES)" macros "$(SYNTH_MACRO_LIBS)" sdc_dirs "$(SYNTH_SDC_DIRS)" \
                    effort $(SYNTH_EFFORT) $(2) \
                    files "$(RTL_FILES)"

$(NETLIST): $(SETTINGS)/synth.txt
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(call SYNTH_LEVEL,$(SYNTH_DIR)) \
	  > $(LOG_DIR)/1_synth.log 2>&1 || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -oE '_ASAP7_75t_(R|L|SL) ' $@ | sort | uniq -c > $(SYNTH_DIR)/vt.rpt
	@grep -E 'FLOW-04[0-2]' $(LOG_DIR)/1_synth.log | tail -3

# ----------------------------------------------------------------------------
# Cells by unit, from a synthesis with the hierarchy kept
# ----------------------------------------------------------------------------
# Kept borders stop optimization, so the total lies a little above that of
# the flat netlist, which alone goes to layout.
UNITS_HIERARCHY   ?= keep
UNITS_DIR         := $(RESULTS_DIR)/1_synth_units
UNITS_REPORT      := $(UNITS_DIR)/units.rpt
UNITS_DOC         := $(ROOT)/doc/reports/$(LEVEL)_units.rst
UNITS             := python3 $(ROOT)/scripts/unit_counts.py
UNITS_OWN         := $(ROOT)/scripts/own_check.sh
UNITS_SOURCES     := $(SYNTH_RTL_DIRS) $(patsubst $(ROOT)/%,%,$(filter $(ROOT)/%,$(SYNTH_SDC_DIRS)))
STEP_VARS_units   := $(STEP_VARS_synth) UNITS_HIERARCHY
STEP_FILES_units   = $(STEP_FILES_synth)

.PHONY: synth-units units-refuse units-doc
synth-units: $(UNITS_REPORT)
	@$(UNITS_OWN) units_sum_$(LEVEL) $(UNITS) check $<

$(UNITS_DIR)/units.json: $(SETTINGS)/units.txt
	@mkdir -p $(UNITS_DIR) $(LOG_DIR)
	$(call SYNTH_LEVEL,$(UNITS_DIR),hierarchy $(UNITS_HIERARCHY)) \
	  > $(LOG_DIR)/1_synth_units.log 2>&1 || { tail -30 $(LOG_DIR)/1_synth_units.log; exit 1; }

$(UNITS_REPORT): $(UNITS_DIR)/units.json $(ROOT)/scripts/unit_counts.py
	commit=$$(git log -1 --format=%h -- $(UNITS_SOURCES)); \
	git diff --quiet HEAD -- $(UNITS_SOURCES) || commit="$$commit with local changes"; \
	$(UNITS) tally --netlist $< --kinds $(UNITS_DIR)/cell_kinds.txt --totals $(UNITS_DIR)/units_total.txt \
	  --top $(DESIGN_NAME) --note "run hierarchy $(UNITS_HIERARCHY), effort $(SYNTH_EFFORT), sources at commit $$commit" \
	  > $@.new && mv $@.new $@
	@cat $@

# A damaged copy of the report must fail for the fault it was given.
UNITS_REFUSE_DIR  := $(UNITS_DIR)/refuse
units_refused      = bash -c '! $(UNITS) check $(1) > $(1).log && grep -q "^RESULT units FAIL .*$(2)" $(1).log'

units-refuse: $(UNITS_REPORT)
	@mkdir -p $(UNITS_REFUSE_DIR)
	@rm -f $(UNITS_REFUSE_DIR)/missing.rpt
	@$(UNITS_OWN) units_missing_refuses $(call units_refused,$(UNITS_REFUSE_DIR)/missing.rpt,missing)
	@sed '$$i u_extra 12 cells' $< > $(UNITS_REFUSE_DIR)/unparsed.rpt
	@$(UNITS_OWN) units_unparsed_refuses $(call units_refused,$(UNITS_REFUSE_DIR)/unparsed.rpt,unparsed line)
	@awk '!done && /^u_/ { sub(/ [0-9]+ /, sprintf(" %d ", $$3 - 1)); done = 1 } { print }' $< \
	  > $(UNITS_REFUSE_DIR)/short.rpt
	@$(UNITS_OWN) units_sum_refuses $(call units_refused,$(UNITS_REFUSE_DIR)/short.rpt,cells sum to)

units-doc: synth-units
	$(UNITS) rst $(UNITS_REPORT) --target "make units-doc-$(LEVEL)" --out $(UNITS_DOC)

# ----------------------------------------------------------------------------
# Layout steps, each from the database of the one before
# ----------------------------------------------------------------------------
# Wall time and peak memory of each step go to LOG_DIR/STEP.time.
STEP_TIME         = /usr/bin/time -f '%e s wall, %M KB peak' -o $(LOG_DIR)/$(1).time

define layout_step
	@mkdir -p $(LOG_DIR)
	$(call STEP_TIME,$(2)) env $(3) $(FLOW_DIR)/$(LEVEL)/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
endef

$(RESULTS_DIR)/2_1_floorplan.odb: $(NETLIST) $(SETTINGS)/floorplan.txt
	$(call layout_step,floorplan,2_1_floorplan,LOAD_NETLIST=$(NETLIST) $(PNR))

$(RESULTS_DIR)/2_2_pdn.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(SETTINGS)/pdn.txt
	$(call layout_step,pdn,2_2_pdn,LOAD_DB=$< $(PNR))

$(RESULTS_DIR)/2_3_pins.odb: $(RESULTS_DIR)/2_2_pdn.odb $(SETTINGS)/pins.txt
	$(call layout_step,pins,2_3_pins,LOAD_DB=$< $(PNR))

$(RESULTS_DIR)/2_4_scan.odb: $(RESULTS_DIR)/2_3_pins.odb $(SETTINGS)/scan.txt
	$(call layout_step,scan,2_4_scan,LOAD_DB=$< $(PNR))

$(RESULTS_DIR)/3_2_place.odb: $(RESULTS_DIR)/2_4_scan.odb $(SETTINGS)/place.txt
	$(call layout_step,place,3_place,LOAD_DB=$< $(PNR_PLACE))
	@cat $(RESULTS_DIR)/3_place_wns.rpt $(RESULTS_DIR)/3_place_tns.rpt

# ----------------------------------------------------------------------------
# Clock tree, routing and finish, slow and fast corners loaded
# ----------------------------------------------------------------------------
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_2_place.odb $(SETTINGS)/cts.txt
	$(call layout_step,cts,4_cts,LOAD_CORNERS="$(REPAIR_CORNERS)" LOAD_DB=$< $(PNR_PLACE))
	@head -4 $(RESULTS_DIR)/4_cts_summary.rpt; cat $(LOG_DIR)/4_cts.time

# From the tree on, the SDC is read with the tree marked as built.
ROUTED_LOAD       = LOAD_CORNERS="$(REPAIR_CORNERS)" CLOCK_TREE_BUILT=1

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb $(SETTINGS)/groute.txt
	$(call layout_step,groute,5_1_grt,$(ROUTED_LOAD) LOAD_DB=$< $(PNR_PLACE))
	@grep -h 'overflow' $(LOG_DIR)/5_1_grt.log | tail -2; head -4 $(RESULTS_DIR)/5_1_grt_summary.rpt
	@cat $(LOG_DIR)/5_1_grt.time

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb $(SETTINGS)/route.txt
	$(call layout_step,route,5_2_route,$(ROUTED_LOAD) LOAD_DB=$< $(PNR_ROUTE))
	@head -4 $(RESULTS_DIR)/5_2_route_summary.rpt; cat $(LOG_DIR)/5_2_route.time

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_2_route.odb $(SETTINGS)/final.txt
	$(call layout_step,final,6_final,$(ROUTED_LOAD) LOAD_DB=$< $(PNR_ROUTE))
	@head -4 $(RESULTS_DIR)/6_final_summary.rpt; cat $(LOG_DIR)/6_final.time

# GDS merged from the final DEF and the cells' GDS
KLAYOUT           ?= klayout
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb $(SETTINGS)/gds.txt
	$(call STEP_TIME,6_gds) $(KLAYOUT) -zz -r $(FLOW_DIR)/common/gds.py \
	  -rd layout_def=$(RESULTS_DIR)/6_final.def -rd out=$@ -rd top=$(DESIGN_NAME) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(SC_LEF)" -rd cells="$(GDS_FILES)" \
	  > $(LOG_DIR)/6_gds.log 2>&1 || { tail -30 $(LOG_DIR)/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOG_DIR)/6_gds.log; cat $(LOG_DIR)/6_gds.time

# ----------------------------------------------------------------------------
# Netlist, checks, picture and equivalence of the placed level
# ----------------------------------------------------------------------------
PLACED_NETLIST    := $(RESULTS_DIR)/3_place_equiv.v
CHECK_TARGETS     ?= $(FLOW_DIR)/$(LEVEL)/floorplan_targets.toml
OPENROAD_IMAGE    ?= openroad
EQUIV_NETLIST     ?= $(PLACED_NETLIST)
EQUIV_WORK        ?= $(RESULTS_DIR)/equiv
EQUIV_CLOCKS      ?= clk_rx_h clk_rx_l clk_core scan_clk
EQUIV_CONSTANTS   ?= scan_en=0
EQUIV_REMOVED     ?= scan_out
EQUIV_RESETS      ?= rst_n=0 rst_core_n=0
EQUIV_LOG         ?= 4_equiv

netlist: $(PLACED_NETLIST)
$(PLACED_NETLIST): $(RESULTS_DIR)/3_2_place.odb $(FLOW_DIR)/common/netlist.tcl
	LOAD_DB=$< NETLIST_OUT=$@ $(PNR) $(FLOW_DIR)/common/netlist.tcl > $(LOG_DIR)/3_netlist.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/3_netlist.log; exit 1; }

# One session a corner: with several corners loaded, every view would take
# the slow clock-to-output.
view_libs         = $(subst _SS_,_$(1)_,$(LIB_FILES))

abstract: $(RESULTS_DIR)/acq_port.lef
$(RESULTS_DIR)/acq_port.lef: $(RESULTS_DIR)/3_2_place.odb $(SETTINGS)/abstract.txt
	$(call layout_step,abstract,3_abstract_slow,WRITE_VIEWS=1 VIEW_ROLE=slow LOAD_DB=$< $(PNR))
	$(call layout_step,abstract,3_abstract_typical,WRITE_VIEWS=1 VIEW_ROLE=typical LIB_FILES="$(call view_libs,TT)" LOAD_DB=$< $(PNR))
	$(call layout_step,abstract,3_abstract_fast,WRITE_VIEWS=1 VIEW_ROLE=fast LIB_FILES="$(call view_libs,FF)" LOAD_DB=$< $(PNR))

# The routed views take the same names as the placed ones, which they
# replace; each corner has a session of its own, on extracted wires.
$(RESULTS_DIR)/6_views.done: $(RESULTS_DIR)/6_final.odb $(SETTINGS)/abstract.txt
	$(call layout_step,abstract,6_views_slow,WRITE_VIEWS=1 VIEW_ROLE=slow CLOCK_TREE_BUILT=1 VIEW_EXTRACT=1 LOAD_DB=$< $(PNR))
	$(call layout_step,abstract,6_views_typical,WRITE_VIEWS=1 VIEW_ROLE=typical CLOCK_TREE_BUILT=1 VIEW_EXTRACT=1 LIB_FILES="$(call view_libs,TT)" LOAD_DB=$< $(PNR))
	$(call layout_step,abstract,6_views_fast,WRITE_VIEWS=1 VIEW_ROLE=fast CLOCK_TREE_BUILT=1 VIEW_EXTRACT=1 LIB_FILES="$(call view_libs,FF)" LOAD_DB=$< $(PNR))
	@touch $@

placed-checks: $(RESULTS_DIR)/3_2_place.odb $(FLOW_DIR)/common/ci_checks.tcl
	@mkdir -p $(LOG_DIR)
	LOAD_DB=$< $(PNR) $(FLOW_DIR)/common/ci_checks.tcl > $(LOG_DIR)/3_placed_checks.log 2>&1 \
	  || { grep -v '^\[INFO' $(LOG_DIR)/3_placed_checks.log | tail -30; exit 1; }
	@tail -1 $(LOG_DIR)/3_placed_checks.log

check: $(RESULTS_DIR)/3_2_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS_DIR)/3_2_place.def \
	  --floorplan-def $(RESULTS_DIR)/2_1_floorplan.def --config flow/$(LEVEL)/config.mk \
	  $(addprefix --targets ,$(CHECK_TARGETS)) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF)) \
	  | tee $(RESULTS_DIR)/3_place_check.rpt; exit $${PIPESTATUS[0]}

image: $(RESULTS_DIR)/3_2_place.odb
	IMAGE_DEF=$(RESULTS_DIR)/3_2_place.def IMAGE_FILE=$(RESULTS_DIR)/3_2_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_IMAGE) -no_splash -exit $(FLOW_DIR)/common/image.tcl > $(LOG_DIR)/3_image.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/3_image.log; exit 1; }
	@echo $(RESULTS_DIR)/3_2_place.png

equiv: $(EQUIV_NETLIST)
	$(EQUIV) --top $(DESIGN_NAME) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --work $(EQUIV_WORK) $(addprefix --lib ,$(LIB_FILES)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	  $(addprefix --const ,$(EQUIV_CONSTANTS)) $(addprefix --reset ,$(EQUIV_RESETS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  -- $(RTL_FILES) > $(LOG_DIR)/$(EQUIV_LOG).log 2>&1; status=$$?; tail -5 $(LOG_DIR)/$(EQUIV_LOG).log; exit $$status

# routed netlist against the RTL
ROUTED_NETLIST    := $(RESULTS_DIR)/6_final_equiv.v
$(ROUTED_NETLIST): $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/common/netlist.tcl
	LOAD_DB=$< NETLIST_OUT=$@ $(PNR) $(FLOW_DIR)/common/netlist.tcl > $(LOG_DIR)/6_netlist.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/6_netlist.log; exit 1; }

routed-equiv: $(ROUTED_NETLIST)
	+$(MAKE) --no-print-directory -f flow/common/level.mk LEVEL=$(LEVEL) equiv EQUIV_NETLIST=$(ROUTED_NETLIST) \
	  EQUIV_WORK=$(RESULTS_DIR)/equiv_final EQUIV_LOG=6_equiv
