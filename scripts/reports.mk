# ============================================================================
# reports.mk : clock and layout reports of the routed levels
# ============================================================================

REPORTS_MK         := $(lastword $(MAKEFILE_LIST))
ifndef PNR
include tools/tools.mk
endif

REPORT_OWN         := scripts/own_check.sh
REPORTS_DIR        := build/reports
CLOCK_DIR          := $(REPORTS_DIR)/clocks
REFUSE_DIR         := $(REPORTS_DIR)/refuse
REPORT_PLATFORM    := $(FLOW_HOME)/platforms/asap7
REPORT_PORT        := build/flow/acq_port
REPORT_TOP         := build/flow_top
REPORT_LEVELS      := acq_port aladfar_acq
REPORT_MODES       := high_rate low_rate scan_shift
REPORT_CORNERS     := SS FF
REPORT_SESSIONS    := 3

# limits of the specification
INSERTION_LIMIT    := 600
PORT_SKEW_LIMIT    := 80
SLVT_LIMIT         := 25
UTILIZATION_AIM    := 58
CHANNEL_LIMIT      := 12
M7_FREE_SHARE      := 0.333333

# the floorplan check's tolerance on the partition's starting utilization
UTILIZATION_TOLERANCE := $(shell sed -n 's/^tolerance_pct *= *//p' flow/acq_port/floorplan_targets.toml)

LAYOUT_KEYS        := slvt_share utilization channel_width north_pin_order m7_reservation

.PHONY: reports report-clocks report-layout reports-refuse reports-doc clock-sessions clock-summary layout-measure \
        $(addprefix clock-check-,$(REPORT_LEVELS)) $(addprefix layout-check-,$(LAYOUT_KEYS))

# Every check has a target of its own, so that make -k judges them all.
reports: report-clocks report-layout reports-refuse cell-classes

# ----------------------------------------------------------------------------
# Views of each level and corner
# ----------------------------------------------------------------------------
REPORT_TECH_LEF    := $(REPORT_PLATFORM)/lef/asap7_tech_1x_201209.lef
REPORT_CELL_LEF    = $(foreach vt,$(1),$(REPORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
REPORT_SRAM_LEF    := $(REPORT_PLATFORM)/lef/fakeram_256x128.lef
REPORT_PORT_LEF    := $(REPORT_PORT)/acq_port.lef
REPORT_CELL_LIBS   = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                     $(wildcard $(REPORT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(2)_nldm_*.lib*)))

LEFS_acq_port      = $(call REPORT_CELL_LEF,R L SL)
LEFS_aladfar_acq   = $(call REPORT_CELL_LEF,R L) $(REPORT_SRAM_LEF) $(REPORT_PORT_LEF)
# the SRAM has a typical view only, which serves both corners
LIBS_acq_port_SS   = $(call REPORT_CELL_LIBS,R L SL,SS)
LIBS_acq_port_FF   = $(call REPORT_CELL_LIBS,R L SL,FF)
LIBS_aladfar_acq_SS = $(call REPORT_CELL_LIBS,R L,SS) $(REPORT_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
                     $(REPORT_PORT)/acq_port_slow.lib
LIBS_aladfar_acq_FF = $(call REPORT_CELL_LIBS,R L,FF) $(REPORT_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
                     $(REPORT_PORT)/acq_port_fast.lib

DB_acq_port        := $(REPORT_PORT)/6_final.odb
DB_aladfar_acq     := $(REPORT_TOP)/6_final.odb
# The top has no SPEF of its own yet, so each session extracts one; give
# SPEF_aladfar_acq to time a written one instead.
SPEF_acq_port      ?= $(REPORT_PORT)/6_final.spef
SPEF_aladfar_acq   ?=

# Clocks judged on insertion (scan_clk is not limited) and on skew (the port
# domains; the top's port clocks reach only partition pins).
FUNCTIONAL_acq_port    := clk_core clk_rx_h clk_rx_l clk_port
FUNCTIONAL_aladfar_acq := clk_core p*_clk_rx_h p*_clk_rx_l
DOMAINS_acq_port       := clk_rx_h clk_rx_l clk_port
DOMAINS_aladfar_acq    := p*_clk_rx_h p*_clk_rx_l

# Registers that the partition's tree step clocks early on purpose: behind
# its early clock gate, or on the early buffers that it names clkbuf_early_*.
EARLY_GATES_acq_port     := $(shell sed -n 's/^export CTS_EARLY_GATES *= *//p' flow/acq_port/config.mk)
EARLY_REGISTERS_acq_port := $(shell sed -n 's/^export CTS_EARLY_REGISTERS *= *//p' flow/acq_port/config.mk)
EARLY_BUFFERS_acq_port   := ^clkbuf_early_

CLOCK_REPORT       = $(PNR) scripts/clock_report.tcl
CLOCK_LIMITS       = CLOCK_INSERTION_LIMIT=$(INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(PORT_SKEW_LIMIT)

# $(call clock_session_env,LEVEL,MODE,CORNER,OUT)
clock_session_env  = CLOCK_LEVEL=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_OUT=$(4) \
                     CLOCK_DB=$(DB_$(1)) CLOCK_SPEF="$(SPEF_$(1))" CLOCK_SDC=constraints/$(1)/$(2).sdc \
                     CLOCK_TECH_LEF=$(REPORT_TECH_LEF) CLOCK_LEFS="$(LEFS_$(1))" CLOCK_LIBS="$(strip $(LIBS_$(1)_$(3)))" \
                     CLOCK_RCX_RULES=$(REPORT_PLATFORM)/rcx_patterns.rules \
                     CLOCK_FUNCTIONAL="$(FUNCTIONAL_$(1))" CLOCK_PORT_DOMAINS="$(DOMAINS_$(1))" \
                     CLOCK_EARLY_GATES="$(EARLY_GATES_$(1))" CLOCK_EARLY_REGISTERS="$(EARLY_REGISTERS_$(1))" \
                     CLOCK_EARLY_BUFFERS="$(EARLY_BUFFERS_$(1))" CLOCK_MACRO_PINS="clk clk_core clk_rx_h clk_rx_l scan_clk" \
                     $(CLOCK_LIMITS)

# $(call clock_judge_env,LEVEL,DIR,MODES,CORNERS)
clock_judge_env    = CLOCK_ACTION=judge CLOCK_LEVEL=$(1) CLOCK_DIR=$(2) CLOCK_MODES="$(3)" CLOCK_CORNERS="$(4)"

# ----------------------------------------------------------------------------
# Clock report: one session a level, mode and corner
# ----------------------------------------------------------------------------
# A session that fails leaves no report, and the judge then fails the level.
define clock_session
clock-sessions: clock-$(1)-$(2)-$(3)
.PHONY: clock-$(1)-$(2)-$(3)
clock-$(1)-$(2)-$(3):
	@mkdir -p $(CLOCK_DIR)/logs
	@rm -f $(CLOCK_DIR)/$(1)_$(2)_$(3).rpt
	@echo "clock report: $(1) $(2) $(3)"
	@env $(call clock_session_env,$(1),$(2),$(3),$(CLOCK_DIR)/$(1)_$(2)_$(3).rpt) \
	  $(CLOCK_REPORT) > $(CLOCK_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 \
	  || { echo "clock report: $(1) $(2) $(3) session failed"; tail -5 $(CLOCK_DIR)/logs/$(1)_$(2)_$(3).log; }
endef
$(foreach level,$(REPORT_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(eval $(call clock_session,$(level),$(mode),$(corner))))))

clock-summary:
	@mkdir -p $(CLOCK_DIR)/logs
	+$(MAKE) --no-print-directory -j $(REPORT_SESSIONS) -f $(REPORTS_MK) clock-sessions
	env CLOCK_ACTION=summary CLOCK_DIR=$(CLOCK_DIR) CLOCK_LEVELS="$(REPORT_LEVELS)" CLOCK_MODES="$(REPORT_MODES)" \
	  CLOCK_CORNERS="$(REPORT_CORNERS)" $(CLOCK_LIMITS) $(CLOCK_REPORT) > $(CLOCK_DIR)/logs/summary.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/logs/summary.log; exit 1; }
	@cat $(CLOCK_DIR)/summary.rst

$(addprefix clock-check-,$(REPORT_LEVELS)): clock-check-%: clock-summary
	$(REPORT_OWN) clock_report_$* env $(call clock_judge_env,$*,$(CLOCK_DIR),$(REPORT_MODES),$(REPORT_CORNERS)) \
	  $(CLOCK_LIMITS) $(CLOCK_REPORT)

report-clocks: $(addprefix clock-check-,$(REPORT_LEVELS))

# ----------------------------------------------------------------------------
# Layout report: SLVT share, utilization, channels, north pins, M7
# ----------------------------------------------------------------------------
LAYOUT_REPORT      = python3 scripts/layout_report.py
LAYOUT_INPUTS      = --top-def $(REPORT_TOP)/6_final.def --port-def $(REPORT_PORT)/6_final.def \
                     --port-start-def $(REPORT_PORT)/2_4_scan.def --port-place-def $(REPORT_PORT)/3_2_place.def \
                     $(addprefix --lef ,$(REPORT_TECH_LEF) $(call REPORT_CELL_LEF,R L SL) $(REPORT_SRAM_LEF) $(REPORT_PORT_LEF)) \
                     --rtl rtl/top/aladfar_acq.sv
LAYOUT_LIMITS      = --slvt-limit $(SLVT_LIMIT) --utilization-aim $(UTILIZATION_AIM) \
                     --utilization-tolerance $(UTILIZATION_TOLERANCE) --channel-limit $(CHANNEL_LIMIT) \
                     --free-share $(M7_FREE_SHARE)
# The measurement exits non-zero on a failing figure too; each key is then
# judged from the report, and a missing or cut report fails them all.
layout-measure:
	@mkdir -p $(REPORTS_DIR)
	$(LAYOUT_REPORT) $(LAYOUT_INPUTS) $(LAYOUT_LIMITS) --out $(REPORTS_DIR)/layout.rpt \
	  || echo "layout report: measurement exited with a failing figure or fault"

$(addprefix layout-check-,$(LAYOUT_KEYS)): layout-check-%: layout-measure
	$(REPORT_OWN) $* $(LAYOUT_REPORT) --judge $* --report $(REPORTS_DIR)/layout.rpt

report-layout: $(addprefix layout-check-,$(LAYOUT_KEYS))

# copies of the clock summary and the layout report kept with the documents
reports-doc: clock-summary layout-measure
	@mkdir -p doc/reports
	test -s $(CLOCK_DIR)/summary.rst && cp $(CLOCK_DIR)/summary.rst doc/reports/clock_summary.rst
	test -s $(REPORTS_DIR)/layout.rpt && cp $(REPORTS_DIR)/layout.rpt doc/reports/layout.rpt

# ----------------------------------------------------------------------------
# Refusals: each check on a bad input or a tightened limit must fail
# ----------------------------------------------------------------------------
# A refusal passes only where the report was written and names the fault it
# was given, so a crash counts as a miss.
refused            = bash -c 'test -s $(1) && grep -q "^RESULT $(2) FAIL" $(1)'
SWAPPED_DEF        := $(REFUSE_DIR)/north_swapped.def
M7_WIRE_DEF        := $(REFUSE_DIR)/m7_wire.def

REFUSE_KEYS        := clock-skew clock-session clock-top slvt utilization channel north m7
.PHONY: $(addprefix refuse-,$(REFUSE_KEYS))
reports-refuse: $(addprefix refuse-,$(REFUSE_KEYS))

$(REFUSE_DIR)/logs:
	mkdir -p $(REFUSE_DIR)/clocks $(REFUSE_DIR)/logs

# port skew limit of 1 ps on the partition's reports
refuse-clock-skew: clock-summary | $(REFUSE_DIR)/logs
	$(REPORT_OWN) clock_report_acq_port_refuses bash -c '! env $(call clock_judge_env,acq_port,$(CLOCK_DIR),$(REPORT_MODES),$(REPORT_CORNERS)) \
	  CLOCK_INSERTION_LIMIT=$(INSERTION_LIMIT) CLOCK_SKEW_LIMIT=1 $(CLOCK_REPORT) > $(REFUSE_DIR)/logs/clock_skew.log 2>&1 \
	  && grep -q "skew .* over 1.0 ps" $(REFUSE_DIR)/logs/clock_skew.log'

# the partition's SPEF missing: the session fails, leaves no report, and the
# judge refuses the level
refuse-clock-session: clock-summary | $(REFUSE_DIR)/logs
	rm -f $(REFUSE_DIR)/clocks/acq_port_high_rate_SS.rpt
	$(REPORT_OWN) clock_report_session_refuses bash -c '! env $(call clock_session_env,acq_port,high_rate,SS,$(REFUSE_DIR)/clocks/acq_port_high_rate_SS.rpt) \
	  CLOCK_SPEF=$(REFUSE_DIR)/missing.spef $(CLOCK_REPORT) > $(REFUSE_DIR)/logs/clock_session.log 2>&1 \
	  && ! env $(call clock_judge_env,acq_port,$(REFUSE_DIR)/clocks,high_rate,SS) $(CLOCK_LIMITS) $(CLOCK_REPORT) \
	  >> $(REFUSE_DIR)/logs/clock_session.log 2>&1 && grep -q "acq_port_high_rate_SS.rpt is missing" $(REFUSE_DIR)/logs/clock_session.log'

# insertion limit of 1 ps on the top's reports (its port clocks reach no
# register, so a skew limit has nothing to act on there)
refuse-clock-top: clock-summary | $(REFUSE_DIR)/logs
	$(REPORT_OWN) clock_report_aladfar_acq_refuses bash -c '! env $(call clock_judge_env,aladfar_acq,$(CLOCK_DIR),$(REPORT_MODES),$(REPORT_CORNERS)) \
	  CLOCK_INSERTION_LIMIT=1 CLOCK_SKEW_LIMIT=$(PORT_SKEW_LIMIT) $(CLOCK_REPORT) > $(REFUSE_DIR)/logs/clock_top.log 2>&1 \
	  && grep -q "insertion .* over 1.0 ps" $(REFUSE_DIR)/logs/clock_top.log'

# A layout refusal passes only where the report was written and records the
# check as failed, so a crash counts as a miss.
refused            = bash -c 'test -s $(1) && grep -q "^RESULT $(2) FAIL" $(1)'
SWAPPED_DEF        := $(REFUSE_DIR)/north_swapped.def
M7_WIRE_DEF        := $(REFUSE_DIR)/m7_wire.def

refuse-slvt: | $(REFUSE_DIR)/logs
	-$(LAYOUT_REPORT) $(LAYOUT_INPUTS) $(LAYOUT_LIMITS) --checks slvt_share --slvt-limit 1 \
	  --out $(REFUSE_DIR)/slvt.rpt > $(REFUSE_DIR)/logs/slvt.log 2>&1
	$(REPORT_OWN) slvt_share_refuses $(call refused,$(REFUSE_DIR)/slvt.rpt,slvt_share)

refuse-utilization: | $(REFUSE_DIR)/logs
	-$(LAYOUT_REPORT) $(LAYOUT_INPUTS) $(LAYOUT_LIMITS) --checks utilization --utilization-aim 40 \
	  --out $(REFUSE_DIR)/utilization.rpt > $(REFUSE_DIR)/logs/utilization.log 2>&1
	$(REPORT_OWN) utilization_refuses $(call refused,$(REFUSE_DIR)/utilization.rpt,utilization)

refuse-channel: | $(REFUSE_DIR)/logs
	-$(LAYOUT_REPORT) $(LAYOUT_INPUTS) $(LAYOUT_LIMITS) --checks channel_width --channel-limit 5 \
	  --out $(REFUSE_DIR)/channel.rpt > $(REFUSE_DIR)/logs/channel.log 2>&1
	$(REPORT_OWN) channel_width_refuses $(call refused,$(REFUSE_DIR)/channel.rpt,channel_width)

# a copy of the top's DEF with p2_rx_valid and p2_rx_sob swapped
refuse-north: | $(REFUSE_DIR)/logs
	sed -e 's/^\( *- \)p2_rx_valid + NET p2_rx_valid /\1SWAPPED + NET SWAPPED /' \
	  -e 's/^\( *- \)p2_rx_sob + NET p2_rx_sob /\1p2_rx_valid + NET p2_rx_valid /' \
	  -e 's/^\( *- \)SWAPPED + NET SWAPPED /\1p2_rx_sob + NET p2_rx_sob /' $(REPORT_TOP)/6_final.def > $(SWAPPED_DEF)
	! cmp -s $(REPORT_TOP)/6_final.def $(SWAPPED_DEF)
	-$(LAYOUT_REPORT) $(LAYOUT_INPUTS) $(LAYOUT_LIMITS) --checks north_pin_order --top-def $(SWAPPED_DEF) \
	  --out $(REFUSE_DIR)/north.rpt > $(REFUSE_DIR)/logs/north.log 2>&1
	rm -f $(SWAPPED_DEF)
	$(REPORT_OWN) north_pin_order_refuses $(call refused,$(REFUSE_DIR)/north.rpt,north_pin_order)

# a copy of the top's DEF with one M7 wire across the die at mid-height
refuse-m7: | $(REFUSE_DIR)/logs
	awk '/^NETS /{nets=1} nets && !added && /\+ ROUTED /{print; print "      NEW M7 ( 16 95040 ) ( 766838 95040 )"; added=1; next} {print}' \
	  $(REPORT_TOP)/6_final.def > $(M7_WIRE_DEF)
	! cmp -s $(REPORT_TOP)/6_final.def $(M7_WIRE_DEF)
	-$(LAYOUT_REPORT) $(LAYOUT_INPUTS) $(LAYOUT_LIMITS) --checks m7_reservation --top-def $(M7_WIRE_DEF) \
	  --out $(REFUSE_DIR)/m7.rpt > $(REFUSE_DIR)/logs/m7.log 2>&1
	rm -f $(M7_WIRE_DEF)
	$(REPORT_OWN) m7_reservation_refuses $(call refused,$(REFUSE_DIR)/m7.rpt,m7_reservation)

# ----------------------------------------------------------------------------
# Placed cells by class
# ----------------------------------------------------------------------------
CELLS_DIR          := $(REPORTS_DIR)/cells
NETLIST_acq_port    := $(REPORT_PORT)/1_synth/synth.v
NETLIST_aladfar_acq := $(REPORT_TOP)/synth/synth.v
cells_env          = CELLS_DB=$(DB_$(1)) CELLS_LIBS="$(strip $(LIBS_$(1)_SS))" CELLS_NETLIST="$(2)" CELLS_OUT=$(3)

.PHONY: cell-classes cell-classes-refuses
cell-classes: $(addprefix cell-classes-,$(REPORT_LEVELS)) cell-classes-refuses

$(addprefix cell-classes-,$(REPORT_LEVELS)): cell-classes-%:
	@mkdir -p $(CELLS_DIR)
	$(REPORT_OWN) cell_classes_$* bash -c '$(call cells_env,$*,$(NETLIST_$*),$(CELLS_DIR)/$*.rpt) \
	  $(PNR) scripts/cell_classes.tcl > $(CELLS_DIR)/$*.log 2>&1 && cat $(CELLS_DIR)/$*.rpt'

# A synthesized netlist cut short leaves cells that fit no class.
cell-classes-refuses:
	@mkdir -p $(CELLS_DIR)/refuse
	head -n 100000 $(NETLIST_acq_port) > $(CELLS_DIR)/refuse/short.v
	$(REPORT_OWN) cell_classes_refuses bash -c '! $(call cells_env,acq_port,$(CELLS_DIR)/refuse/short.v,$(CELLS_DIR)/refuse/short.rpt) \
	  $(PNR) scripts/cell_classes.tcl > $(CELLS_DIR)/refuse/short.log 2>&1 && grep -q "fits no class" $(CELLS_DIR)/refuse/short.log'
