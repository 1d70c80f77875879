# ============================================================================
# flat.mk : flat timing of the top and its partitions
# ============================================================================

FLAT_DIR            := build/flat
FLAT_TCL            := scripts/flat_timing.tcl
FLAT_TCLSH          ?= tclsh
FLAT_TOP            := aladfar_acq
FLAT_PORT           := acq_port
FLAT_INSTANCES      := u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
FLAT_MODES          := high_rate low_rate scan_shift
FLAT_CORNERS        := ss ff
FLAT_JOBS           := 3
FLAT_TIMEOUT        := 1200

# limits of the specification and the layout flow's settings
FLAT_INSERTION_LIMIT := 600
FLAT_CORE_SKEW_LIMIT := 100
FLAT_PORT_SKEW_LIMIT := 80
FLAT_OCV_DERATE      := 0.05
FLAT_CROSSING_BOUND  := 941.18
FLAT_EARLY_REGISTERS := ^u_rate_mux[.]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
FLAT_PLATFORM       := $(FLOW_HOME)/platforms/asap7
FLAT_SRAM           := fakeram_256x128
FLAT_TECH_LEF       := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef
FLAT_LEFS           := $(foreach vt,R L SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(FLAT_PLATFORM)/lef/$(FLAT_SRAM).lef
FLAT_CELL_LIBS      := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      $(wildcard $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
# The fast views are named from the slow ones, as the flow does, since the
# platform has two fast SIMPLE libraries. The SRAM has its typical view only.
FLAT_LIBS_ss        := $(FLAT_CELL_LIBS) $(FLAT_PLATFORM)/lib/NLDM/$(FLAT_SRAM).lib
FLAT_LIBS_ff        := $(subst _SS_,_FF_,$(FLAT_LIBS_ss))

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The sign-off outputs serve once both levels have them, else the flow's.
FLAT_SIGNOFF_TOP    ?= build/signoff/$(FLAT_TOP)
FLAT_SIGNOFF_PORT   ?= build/signoff/$(FLAT_PORT)
FLAT_SIGNOFF_CORNER_ss := SS
FLAT_SIGNOFF_CORNER_ff := FF
FLAT_SOURCE         ?= $(if $(and $(wildcard $(FLAT_SIGNOFF_TOP)/layout/final.v),\
                       $(wildcard $(FLAT_SIGNOFF_PORT)/layout/final.v)),signoff,flow)

FLAT_TOP_DB         ?= build/flow_top/6_final.odb
FLAT_PORT_DB        ?= build/flow/$(FLAT_PORT)/6_final.odb
FLAT_PREPARED       := $(FLAT_DIR)/flow
FLAT_RCX_RULES      := $(FLAT_PLATFORM)/rcx_patterns.rules

ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST    ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_PORT_NETLIST   ?= $(FLAT_SIGNOFF_PORT)/layout/final.v
flat_top_spef       = $(FLAT_SIGNOFF_TOP)/parasitics/$(FLAT_SIGNOFF_CORNER_$(1)).spef
flat_port_spef      = $(FLAT_SIGNOFF_PORT)/parasitics/$(FLAT_SIGNOFF_CORNER_$(1)).spef
FLAT_INPUTS         :=
else
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
FLAT_TOP_NETLIST    ?= $(FLAT_PREPARED)/$(FLAT_TOP).v
FLAT_PORT_NETLIST   ?= $(FLAT_PREPARED)/$(FLAT_PORT).v
flat_top_spef       = $(FLAT_PREPARED)/$(FLAT_TOP).spef
flat_port_spef      = build/flow/$(FLAT_PORT)/6_final.spef
FLAT_INPUTS         := $(FLAT_PREPARED)/$(FLAT_TOP).done $(FLAT_PREPARED)/$(FLAT_PORT).done
endif

$(FLAT_PREPARED)/$(FLAT_TOP).done: $(FLAT_TOP_DB) $(FLAT_TCL)
	@mkdir -p $(@D)
	FLAT_STEP=prepare FLAT_DB=$< FLAT_NETLIST_OUT=$(FLAT_PREPARED)/$(FLAT_TOP).v \
	  FLAT_SPEF_OUT=$(FLAT_PREPARED)/$(FLAT_TOP).spef FLAT_RCX_RULES=$(FLAT_RCX_RULES) \
	  $(PNR) $(FLAT_TCL) > $(@D)/$(FLAT_TOP).log 2>&1 || { tail -20 $(@D)/$(FLAT_TOP).log; exit 1; }
	touch $@

$(FLAT_PREPARED)/$(FLAT_PORT).done: $(FLAT_PORT_DB) $(FLAT_TCL)
	@mkdir -p $(@D)
	FLAT_STEP=prepare FLAT_DB=$< FLAT_NETLIST_OUT=$(FLAT_PREPARED)/$(FLAT_PORT).v \
	  $(PNR) $(FLAT_TCL) > $(@D)/$(FLAT_PORT).log 2>&1 || { tail -20 $(@D)/$(FLAT_PORT).log; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Sessions, one mode and one corner each
# ----------------------------------------------------------------------------
FLAT_COMMON_ENV     = FLAT_ROOT=$(CURDIR) FLAT_DIR=$(FLAT_DIR) FLAT_SOURCE=$(FLAT_SOURCE) FLAT_TOP=$(FLAT_TOP) \
                      FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
                      FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_CORE_SKEW_LIMIT=$(FLAT_CORE_SKEW_LIMIT) \
                      FLAT_PORT_SKEW_LIMIT=$(FLAT_PORT_SKEW_LIMIT)

# $(call flat_session,MODE,CORNER,REPORT,EXTRA SETTINGS)
flat_session        = env $(FLAT_COMMON_ENV) FLAT_STEP=time FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3) \
                      FLAT_TECH_LEF=$(FLAT_TECH_LEF) FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(2))" \
                      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
                      FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_PORT_SPEF=$(call flat_port_spef,$(2)) \
                      FLAT_OCV_DERATE=$(FLAT_OCV_DERATE) FLAT_CROSSING_BOUND=$(FLAT_CROSSING_BOUND) \
                      FLAT_SRAM_MASTER=$(FLAT_SRAM) FLAT_SRAM_CLOCK_PIN=clk FLAT_EARLY_REGISTERS="$(FLAT_EARLY_REGISTERS)" $(4) \
                      timeout $(FLAT_TIMEOUT) $(PNR) $(FLAT_TCL)

# $(call flat_judge,KEY)
flat_judge          = env $(FLAT_COMMON_ENV) FLAT_STEP=judge FLAT_KEY=$(1) $(FLAT_TCLSH) $(FLAT_TCL)

# A session that fails leaves its report incomplete, and the judges fail
# it; the report is removed first so that an old one can't stand in.
define flat_run_rule
flat-run-$(1)-$(2): $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/logs
	rm -f $(FLAT_DIR)/$(1)_$(2).rpt
	$$(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2).rpt) > $(FLAT_DIR)/logs/$(1)_$(2).log 2>&1 \
	  || echo "flat timing $(1) $(2): session exited with $$$$?, see $(FLAT_DIR)/logs/$(1)_$(2).log"
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run_rule,$(mode),$(corner)))))
FLAT_RUNS           := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-run-$(mode)-$(corner)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: flat flat-timing flat-timing-refuses $(FLAT_RUNS)

flat: flat-timing-refuses flat-timing

# Every key is judged before the target fails.
flat-timing: $(FLAT_INPUTS)
	rm -f $(FLAT_DIR)/summary.rst
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(FLAT_JOBS) $(FLAT_RUNS)
	env $(FLAT_COMMON_ENV) FLAT_STEP=summary $(FLAT_TCLSH) $(FLAT_TCL)
	@status=0; \
	$(OWN) flat_timing_setup $(call flat_judge,setup) || status=1; \
	$(OWN) flat_timing_hold $(call flat_judge,hold) || status=1; \
	$(OWN) flat_clk_core_skew $(call flat_judge,clk_core) || status=1; \
	$(OWN) flat_port_clocks $(call flat_judge,port_clocks) || status=1; \
	exit $$status

# The refusals pass only where the session fails on the one check that
# each judges: one partition's SPEF left out, a 1 ps limit on the skew of
# clk_core, and a 1 ps limit on the port domains' skew.
FLAT_REFUSE_DIR     := $(FLAT_DIR)/refuse
FLAT_REFUSE_SPEF    := FLAT_CHECKS=annotation FLAT_SKIP_SPEF=u_port3
FLAT_REFUSE_SKEW    := FLAT_CHECKS=clk_core FLAT_CORE_SKEW_LIMIT=1
FLAT_REFUSE_PORTS   := FLAT_CHECKS=port_clocks FLAT_PORT_SKEW_LIMIT=1

flat-timing-refuses: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_REFUSE_DIR)
	rm -f $(FLAT_REFUSE_DIR)/*.rpt
	$(OWN) flat_timing_refuses_spef bash -c '! $(call flat_session,high_rate,ss,$(FLAT_REFUSE_DIR)/spef.rpt,$(FLAT_REFUSE_SPEF)) \
	  > $(FLAT_REFUSE_DIR)/spef.log 2>&1 && grep -qx "result failed annotation" $(FLAT_REFUSE_DIR)/spef.rpt'
	$(OWN) flat_timing_refuses_skew bash -c '! $(call flat_session,high_rate,ss,$(FLAT_REFUSE_DIR)/skew.rpt,$(FLAT_REFUSE_SKEW)) \
	  > $(FLAT_REFUSE_DIR)/skew.log 2>&1 && grep -qx "result failed clk_core" $(FLAT_REFUSE_DIR)/skew.rpt'
	$(OWN) flat_timing_refuses_ports bash -c '! $(call flat_session,high_rate,ss,$(FLAT_REFUSE_DIR)/ports.rpt,$(FLAT_REFUSE_PORTS)) \
	  > $(FLAT_REFUSE_DIR)/ports.log 2>&1 && grep -q "^result failed .*port_clocks" $(FLAT_REFUSE_DIR)/ports.rpt'

# the summary of the last flat-timing run, committed in doc/reports
.PHONY: flat-doc
flat-doc:
	@mkdir -p doc/reports
	test -s $(FLAT_DIR)/summary.rst && cp $(FLAT_DIR)/summary.rst doc/reports/flat_summary.rst
