# ============================================================================
# handoff.mk : hand-off views of both levels, their checks, the pin table
# ============================================================================

HANDOFF_MK          := $(lastword $(MAKEFILE_LIST))
ifndef PNR
include tools/tools.mk
endif
HANDOFF_OWN         := scripts/own_check.sh
HANDOFF_KLAYOUT_PY  ?= $(PYTHON_EXE)

# ----------------------------------------------------------------------------
# Databases and folders
# ----------------------------------------------------------------------------
# The views are taken from the build folders that the flow writes. A view
# that is missing there, or older than its database, is built by the flow's
# own target in the work folder, which is the build folder unless another
# is given (as for a build that must not be written).
# The top that ships is release 1.2's, after ECO 2.
HANDOFF_PORT_BUILD  ?= build/flow/acq_port
HANDOFF_TOP_BUILD   ?= build/eco2/flow_top
HANDOFF_RUN_acq_port    ?= acq_port
HANDOFF_RUN_aladfar_acq ?= aladfar_acq_eco2
HANDOFF_PORT_WORK   ?= $(HANDOFF_PORT_BUILD)
HANDOFF_TOP_WORK    ?= $(HANDOFF_TOP_BUILD)
HANDOFF_SIGNOFF     ?= build/signoff
HANDOFF_DIR         := build/handoff
HANDOFF_CHECKS      := $(HANDOFF_DIR)/checks
HANDOFF_LOGS        := $(HANDOFF_DIR)/logs
HANDOFF_THREADS     := 4
HANDOFF_LEVELS      := acq_port aladfar_acq
HANDOFF_MODES       := high_rate low_rate scan_shift
HANDOFF_ROLES       := slow typical fast
HANDOFF_COMMIT      = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

HANDOFF_CORNER_slow     := SS
HANDOFF_CORNER_typical  := TT
HANDOFF_CORNER_fast     := FF

HANDOFF_PORT_DB         := $(HANDOFF_PORT_BUILD)/6_final.odb
HANDOFF_TOP_DB          := $(HANDOFF_TOP_BUILD)/6_final.odb

# $(call fresh_view,FILE,DATABASE): FILE if it exists and is not older
fresh_view          = $(shell test -e $(1) && ! test $(2) -nt $(1) && echo $(1))
port_view           = $(or $(call fresh_view,$(HANDOFF_PORT_BUILD)/$(1),$(HANDOFF_PORT_DB)),$(HANDOFF_PORT_WORK)/$(1))
top_view            = $(or $(call fresh_view,$(HANDOFF_TOP_BUILD)/views/$(1),$(HANDOFF_TOP_DB)),$(HANDOFF_TOP_WORK)/views/$(1))

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------
HANDOFF_PLATFORM    := $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF    := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_LAYER_MAP   := $(HANDOFF_PLATFORM)/KLayout/asap7.lyt
HANDOFF_SRAM        := fakeram_256x128
HANDOFF_SRAM_LEF    := $(HANDOFF_PLATFORM)/lef/$(HANDOFF_SRAM).lef
HANDOFF_SRAM_LIB    := $(HANDOFF_PLATFORM)/lib/NLDM/$(HANDOFF_SRAM).lib
handoff_cell_lefs   = $(foreach vt,$(1),$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The other corners are named from the slow libraries, as in the flow's
# reports, because the platform has two fast SIMPLE libraries.
handoff_ss_libs     = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                      $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
handoff_cell_libs   = $(subst _SS_,_$(2)_,$(call handoff_ss_libs,$(1)))

HANDOFF_VTS_acq_port    := R L SL
HANDOFF_VTS_aladfar_acq := R L
HANDOFF_LEFS_acq_port   = $(call handoff_cell_lefs,R L SL)
HANDOFF_LEFS_aladfar_acq = $(call handoff_cell_lefs,R L) $(HANDOFF_SRAM_LEF) $(HANDOFF_DIR)/acq_port/acq_port.lef
# $(call handoff_libs,LEVEL,ROLE): libraries of a level at a corner; the
# SRAM has its typical view only, which serves every corner
handoff_libs        = $(call handoff_cell_libs,$(HANDOFF_VTS_$(1)),$(HANDOFF_CORNER_$(2))) \
                      $(if $(filter aladfar_acq,$(1)),$(HANDOFF_SRAM_LIB) $(HANDOFF_DIR)/acq_port/acq_port_$(2).lib)

# ----------------------------------------------------------------------------
# Views of the partition, built by its flow steps where missing
# ----------------------------------------------------------------------------
PORT_WORK_ABS       = $(abspath $(HANDOFF_PORT_WORK))
PORT_FLOW           = $(MAKE) --no-print-directory -f flow/common/level.mk LEVEL=acq_port \
                      RESULTS_DIR=$(PORT_WORK_ABS) -o $(PORT_WORK_ABS)/6_final.odb

# A work folder of its own reads the database through links and is written
# in no other place.
.PHONY: handoff-port-work handoff-top-work
handoff-port-work:
	@mkdir -p $(HANDOFF_PORT_WORK) $(HANDOFF_LOGS)
	@if [ "$(PORT_WORK_ABS)" != "$(abspath $(HANDOFF_PORT_BUILD))" ]; then \
	  for file in 6_final.odb 6_final.def; do ln -sfn $(abspath $(HANDOFF_PORT_BUILD))/$$file $(HANDOFF_PORT_WORK)/$$file; done; \
	fi

$(HANDOFF_PORT_WORK)/acq_port.lef $(HANDOFF_PORT_WORK)/acq_port_slow.lib $(HANDOFF_PORT_WORK)/acq_port_typical.lib \
$(HANDOFF_PORT_WORK)/acq_port_fast.lib &: $(HANDOFF_PORT_DB) | handoff-port-work
	+$(PORT_FLOW) views

$(HANDOFF_PORT_WORK)/6_final.gds: $(HANDOFF_PORT_DB) | handoff-port-work
	+$(PORT_FLOW) gds

$(HANDOFF_PORT_WORK)/6_final_equiv.v: $(HANDOFF_PORT_DB) | handoff-port-work
	+$(PORT_FLOW) $(PORT_WORK_ABS)/6_final_equiv.v

# The final step writes the SPEF with its database, so no later step can.
$(HANDOFF_PORT_WORK)/6_final.spef: $(HANDOFF_PORT_DB)
	@echo "handoff: $@ is missing or older than $(HANDOFF_PORT_DB); make final-acq_port writes it"; exit 1

# ----------------------------------------------------------------------------
# Views of the top, built by its flow steps where missing
# ----------------------------------------------------------------------------
TOP_FLOW            = $(MAKE) --no-print-directory -f flow/aladfar_acq/top.mk TOP_BUILD=$(HANDOFF_TOP_WORK) \
                      PARTITION_BUILD=$(HANDOFF_PORT_BUILD) TOP_THREADS=$(HANDOFF_THREADS)
TOP_TYPICAL_LIBS    = $(foreach vt,R L,$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_*.lib*)) \
                      $(HANDOFF_SRAM_LIB) $(call port_view,acq_port_typical.lib)

handoff-top-work:
	@mkdir -p $(HANDOFF_TOP_WORK)/views $(HANDOFF_LOGS)
	@if [ "$(abspath $(HANDOFF_TOP_WORK))" != "$(abspath $(HANDOFF_TOP_BUILD))" ]; then \
	  for file in 6_final.odb 6_final.def 6_final.gds; do ln -sfn $(abspath $(HANDOFF_TOP_BUILD))/$$file $(HANDOFF_TOP_WORK)/$$file; done; \
	fi

$(addprefix $(HANDOFF_TOP_WORK)/views/aladfar_acq,.lef .v .spef .gds _slow.lib _fast.lib) &: $(HANDOFF_TOP_DB) | handoff-top-work
	+$(TOP_FLOW) views-top

# The typical view is written here by the same script, in a session of its
# own, on the SPEF of the view step's extraction.
$(HANDOFF_TOP_WORK)/views/aladfar_acq_typical.lib: $(HANDOFF_TOP_DB) $(call port_view,acq_port_typical.lib) \
  $(HANDOFF_TOP_WORK)/views/aladfar_acq.spef | handoff-top-work
	env WRITE_VIEWS=1 VIEW_ROLE=typical VIEW_LIB_FILES="$(strip $(TOP_TYPICAL_LIBS))" \
	  LOAD_DB=$(HANDOFF_TOP_WORK)/6_final.odb $(TOP_FLOW) script-top SCRIPT=flow/aladfar_acq/views.tcl \
	  > $(HANDOFF_LOGS)/views_typical_aladfar_acq.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_typical_aladfar_acq.log; exit 1; }
	@grep -q "typical view of aladfar_acq written" $(HANDOFF_LOGS)/views_typical_aladfar_acq.log

# ----------------------------------------------------------------------------
# Copies into the hand-off folder
# ----------------------------------------------------------------------------
# $(call handoff_copy,LEVEL,NAME,SOURCE,TARGET THAT MAKES IT)
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)/$(2)
MADE_BY_$(1)/$(2) := $(strip $(4))
SOURCE_OF_$(1)/$(2) := $(3)
endef

$(eval $(call handoff_copy,acq_port,acq_port.gds,$(call port_view,6_final.gds),gds-acq_port))
$(eval $(call handoff_copy,acq_port,acq_port.lef,$(call port_view,acq_port.lef),views-acq_port))
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,acq_port,acq_port_$(role).lib,$(call port_view,acq_port_$(role).lib),views-acq_port)))
$(eval $(call handoff_copy,acq_port,acq_port.v,$(call port_view,6_final_equiv.v),routed-equiv-acq_port))
$(eval $(call handoff_copy,acq_port,acq_port.spef,$(call port_view,6_final.spef),final-acq_port))

$(eval $(call handoff_copy,aladfar_acq,aladfar_acq.gds,$(call top_view,aladfar_acq.gds),views-top))
$(foreach name,.lef .v .spef _slow.lib _fast.lib,\
  $(eval $(call handoff_copy,aladfar_acq,aladfar_acq$(name),$(call top_view,aladfar_acq$(name)),views-top)))
$(eval $(call handoff_copy,aladfar_acq,aladfar_acq_typical.lib,$(call top_view,aladfar_acq_typical.lib),\
  script-top SCRIPT=flow/aladfar_acq/views.tcl VIEW_ROLE=typical))
$(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(wildcard constraints/$(level)/*.sdc),\
  $(eval $(call handoff_copy,$(level),sdc/source/$(notdir $(file)),$(file),constraints))))

# ----------------------------------------------------------------------------
# SDC of each mode, resolved on the routed database
# ----------------------------------------------------------------------------
# The written file needs neither the shared constraint files nor the SDC
# helper, and names each budget's reference register. The source files go
# beside it, in sdc/source.
HANDOFF_DB_acq_port     = $(HANDOFF_PORT_DB)
HANDOFF_DB_aladfar_acq  = $(HANDOFF_TOP_DB)
HANDOFF_SPEF_acq_port   = $(HANDOFF_DIR)/acq_port/acq_port.spef
HANDOFF_SPEF_aladfar_acq = $(HANDOFF_DIR)/aladfar_acq/aladfar_acq.spef

# $(call handoff_sdc_env,LEVEL): settings shared by writing and reading
handoff_sdc_env     = SDC_TECH_LEF=$(HANDOFF_TECH_LEF) SDC_LEFS="$(HANDOFF_LEFS_$(1))" SDC_LIBS="$(strip $(call handoff_libs,$(1),slow))"

define handoff_sdc
$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(2).sdc: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) scripts/handoff_sdc.tcl $(wildcard constraints/$(1)/*.sdc) \
  $(if $(filter aladfar_acq,$(1)),$(HANDOFF_DIR)/acq_port/acq_port.lef $(HANDOFF_DIR)/acq_port/acq_port_slow.lib)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	env $$(call handoff_sdc_env,$(1)) SDC_ACTION=write SDC_DB=$(HANDOFF_DB_$(1)) SDC_SPEF=$(HANDOFF_SPEF_$(1)) \
	  SDC_ROOT=$(CURDIR) SDC_MODE_FILE=constraints/$(1)/$(2).sdc SDC_OUT=$(abspath $$@) \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
HANDOFF_FILES += $(1)/sdc/$(1)_$(2).sdc
MADE_BY_$(1)/sdc/$(1)_$(2).sdc := handoff (scripts/handoff_sdc.tcl)
SOURCE_OF_$(1)/sdc/$(1)_$(2).sdc := constraints/$(1)/$(2).sdc on $(HANDOFF_DB_$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Hand-off folder and its manifest
# ----------------------------------------------------------------------------
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	python3 scripts/handoff_report.py manifest --dir $(HANDOFF_DIR) --commit "$(HANDOFF_COMMIT)" \
	  $(foreach file,$(HANDOFF_FILES),--file "$(file)|$(MADE_BY_$(file))|$(SOURCE_OF_$(file))") \
	  --out $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Checks of the views as an integrator uses them
# ----------------------------------------------------------------------------
# Every check writes its result to HANDOFF_CHECKS and runs through the own
# check wrapper; each has a refusal that feeds it a bad input.
REFUSE_HANDOFF      := $(HANDOFF_CHECKS)/refuse
refused_handoff     = test -s $(1) && grep -q "^RESULT $(2) FAIL" $(1)

.PHONY: handoff-checks handoff-refuses handoff-lef-gds handoff-liberty handoff-sdc-read handoff-summary \
        $(addprefix handoff-lef-gds-,$(HANDOFF_LEVELS))
# Every group runs and the summary is written before the target fails.
handoff-checks: handoff
	status=0; \
	for target in handoff-lef-gds handoff-liberty handoff-sdc-read handoff-refuses handoff-summary; do \
	  $(MAKE) --no-print-directory -k -f $(HANDOFF_MK) $$target || { echo "handoff-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

# LEF against GDS: outline and every pin shape and label
LEF_GDS             = $(HANDOFF_KLAYOUT_PY) scripts/check_lef_gds.py --layer-map $(HANDOFF_LAYER_MAP)
lef_gds_args        = --lef $(HANDOFF_DIR)/$(1)/$(1).lef --gds $(HANDOFF_DIR)/$(1)/$(1).gds --macro $(1)

$(addprefix handoff-lef-gds-,$(HANDOFF_LEVELS)): handoff-lef-gds-%: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_OWN) handoff_lef_gds_$* $(LEF_GDS) $(call lef_gds_args,$*) --out $(HANDOFF_CHECKS)/lef_gds_$*.txt

handoff-lef-gds: $(addprefix handoff-lef-gds-,$(HANDOFF_LEVELS))

# Liberty against the routed level: the same arcs timed on the layout with
# the sign-off SPEF of the corner and on the view in a wrapper
LIBERTY_CLOCKS_acq_port    := clk_core 941.18 clk_rx_h 941.18 clk_rx_l 1882.35 scan_clk 10000
LIBERTY_ARCS_acq_port      := in rx_sym[0] clk_rx_h in rx_valid clk_rx_l in req_data[0] clk_core in scan_in[0] scan_clk \
                              out seed[0] clk_rx_h out seed_valid clk_rx_l out rsp_valid clk_core out scan_out[0] scan_clk
LIBERTY_CLOCKS_aladfar_acq := clk_core 941.18 p0_clk_rx_h 941.18 p7_clk_rx_l 1882.35 scan_clk 10000
LIBERTY_ARCS_aladfar_acq   := in p0_rx_sym[0] p0_clk_rx_h in p7_rx_valid p7_clk_rx_l in s_axis_tdata[0] clk_core \
                              in scan_in[0] scan_clk in p3_scan_in[1] scan_clk \
                              out p0_seed[0] p0_clk_rx_h out p7_seed_valid p7_clk_rx_l out m_axis_tvalid clk_core \
                              out s_axis_tready clk_core out scan_out[0] scan_clk
# Both sessions take the flow's derates. The views' setup and hold arcs hold
# them already, and a cell-delay derate leaves checks alone, while their
# clock-to-output arcs hold none.
LIBERTY_DERATE      := 0.05
LIBERTY_LOAD        := 4.0
# ties and ports that abut their first cell have no extracted wire
LIBERTY_UNANNOTATED := 100
# The views are timed on the flow's extraction, and the sign-off SPEF moves
# their arcs by a few percent. An error of 3% of an arc stays inside the
# setup uncertainty of 3% of the period that every clock carries, and 5 ps
# inside the hold uncertainty of 8 ps. The layout is also timed on the
# hand-off SPEF, which shows how much of a difference is extraction.
LIBERTY_TOLERANCE_PS  := 5
LIBERTY_TOLERANCE_PCT := 3
LIBERTY_WORK        := $(HANDOFF_CHECKS)/liberty
LIBERTY             = $(PNR) scripts/check_liberty.tcl

# $(call liberty_spef,LEVEL,ROLE): the sign-off run's SPEF of the corner, else the hand-off SPEF
liberty_spef        = $(firstword $(wildcard $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_CORNER_$(2)).spef) \
                      $(HANDOFF_DIR)/$(1)/$(1).spef)
liberty_common_env  = LIBCHECK_TECH_LEF=$(HANDOFF_TECH_LEF) LIBCHECK_TOP=$(1) LIBCHECK_CLOCKS="$(LIBERTY_CLOCKS_$(1))" \
                      LIBCHECK_ARCS="$(LIBERTY_ARCS_$(1))" LIBCHECK_LOAD=$(LIBERTY_LOAD) LIBCHECK_DERATE=$(LIBERTY_DERATE)
# $(call liberty_layout,LEVEL,ROLE,OUT[,SPEF]) and $(call liberty_view,LEVEL,VIEW LIB,OUT,ROLE OF THE WRAPPER)
liberty_layout      = env $(call liberty_common_env,$(1)) LIBCHECK_DESIGN=layout LIBCHECK_LEFS="$(HANDOFF_LEFS_$(1))" \
                      LIBCHECK_LIBS="$(strip $(call handoff_libs,$(1),$(2)))" LIBCHECK_DB=$(HANDOFF_DB_$(1)) \
                      LIBCHECK_SPEF=$(strip $(or $(4),$(call liberty_spef,$(1),$(2)))) \
                      LIBCHECK_UNANNOTATED_LIMIT=$(LIBERTY_UNANNOTATED) LIBCHECK_OUT=$(3) $(LIBERTY)
liberty_view        = env $(call liberty_common_env,$(1)) LIBCHECK_DESIGN=model LIBCHECK_LEFS=$(HANDOFF_DIR)/$(1)/$(1).lef \
                      LIBCHECK_LIBS=$(2) LIBCHECK_NETLIST=$(LIBERTY_WORK)/$(1)_$(4)_wrapper.v LIBCHECK_OUT=$(3) $(LIBERTY)
# $(call liberty_judge,LEVEL,ROLE,LAYOUT ARCS,VIEW ARCS,OUT[,LAYOUT ARCS ON THE HAND-OFF SPEF])
liberty_judge       = python3 scripts/check_liberty.py judge --level $(1) --corner $(HANDOFF_CORNER_$(2)) \
                      --reference $(3) --model $(4) --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
                      --tolerance-pct $(LIBERTY_TOLERANCE_PCT) --out $(5) $(if $(6),--handoff-reference $(6))

define liberty_rule
.PHONY: handoff-liberty-$(1)-$(2)
handoff-liberty: handoff-liberty-$(1)-$(2)
handoff-liberty-$(1)-$(2): handoff
	@mkdir -p $(LIBERTY_WORK)
	rm -f $(LIBERTY_WORK)/$(1)_$(2)_*.txt $(HANDOFF_CHECKS)/liberty_$(1)_$(2).tsv
	python3 scripts/check_liberty.py wrapper --lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib --out $(LIBERTY_WORK)/$(1)_$(2)_wrapper.v
	-$$(call liberty_layout,$(1),$(2),$(LIBERTY_WORK)/$(1)_$(2)_layout.txt) > $(LIBERTY_WORK)/$(1)_$(2)_layout.log 2>&1
	-$$(call liberty_layout,$(1),$(2),$(LIBERTY_WORK)/$(1)_$(2)_handoff.txt,$(HANDOFF_DIR)/$(1)/$(1).spef) \
	  > $(LIBERTY_WORK)/$(1)_$(2)_handoff.log 2>&1
	-$$(call liberty_view,$(1),$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib,$(LIBERTY_WORK)/$(1)_$(2)_view.txt,$(2)) \
	  > $(LIBERTY_WORK)/$(1)_$(2)_view.log 2>&1
	$(HANDOFF_OWN) handoff_liberty_$(1)_$(2) $$(call liberty_judge,$(1),$(2),$(LIBERTY_WORK)/$(1)_$(2)_layout.txt,\
	  $(LIBERTY_WORK)/$(1)_$(2)_view.txt,$(HANDOFF_CHECKS)/liberty_$(1)_$(2).tsv,$(LIBERTY_WORK)/$(1)_$(2)_handoff.txt)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),$(eval $(call liberty_rule,$(level),$(role)))))

# SDC read back on the hand-off netlist: any warning while reading fails
SDC_READ            = python3 scripts/check_sdc.py
# $(call sdc_read,LEVEL,SDC,LABEL,LOG,OUT)
sdc_read            = $(SDC_READ) --label "$(3)" --log $(4) --out $(5) -- env $(call handoff_sdc_env,$(1)) SDC_ACTION=read \
                      SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC_TOP=$(1) SDC_IN=$(2) $(PNR) scripts/handoff_sdc.tcl

define sdc_read_rule
.PHONY: handoff-sdc-read-$(1)-$(2)
handoff-sdc-read: handoff-sdc-read-$(1)-$(2)
handoff-sdc-read-$(1)-$(2): handoff
	@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	$(HANDOFF_OWN) handoff_sdc_$(1)_$(2) $$(call sdc_read,$(1),$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(2).sdc,$(1) $(2),\
	  $(HANDOFF_LOGS)/sdc_read_$(1)_$(2).log,$(HANDOFF_CHECKS)/sdc_$(1)_$(2).txt)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_read_rule,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Refusals: each check on a bad input must fail
# ----------------------------------------------------------------------------
.PHONY: refuse-handoff-lef-gds refuse-handoff-liberty refuse-handoff-sdc
handoff-refuses: refuse-handoff-lef-gds refuse-handoff-liberty refuse-handoff-sdc

# the partition's LEF with the shape of rx_valid moved one M5 track east
MOVED_LEF           := $(REFUSE_HANDOFF)/acq_port_moved.lef
refuse-handoff-lef-gds: handoff
	@mkdir -p $(REFUSE_HANDOFF)
	awk '/^  PIN rx_valid$$/{pin=1} pin && $$1 == "RECT"{$$2=sprintf("%.3f",$$2+0.048); $$4=sprintf("%.3f",$$4+0.048); print "       " $$0; pin=0; next} {print}' \
	  $(HANDOFF_DIR)/acq_port/acq_port.lef > $(MOVED_LEF)
	! cmp -s $(HANDOFF_DIR)/acq_port/acq_port.lef $(MOVED_LEF)
	-$(LEF_GDS) --lef $(MOVED_LEF) --gds $(HANDOFF_DIR)/acq_port/acq_port.gds --macro acq_port \
	  --out $(REFUSE_HANDOFF)/lef_gds.txt > $(REFUSE_HANDOFF)/lef_gds.log 2>&1
	$(HANDOFF_OWN) handoff_lef_gds_refuses bash -c '$(call refused_handoff,$(REFUSE_HANDOFF)/lef_gds.txt,lef_gds acq_port) \
	  && grep -q "^fault: pin rx_valid" $(REFUSE_HANDOFF)/lef_gds.txt'

# the partition's fast view judged against the layout at the slow corner
refuse-handoff-liberty: handoff
	@mkdir -p $(REFUSE_HANDOFF)
	rm -f $(REFUSE_HANDOFF)/liberty*
	python3 scripts/check_liberty.py wrapper --lib $(HANDOFF_DIR)/acq_port/acq_port_fast.lib --out $(REFUSE_HANDOFF)/liberty_wrapper.v
	-$(call liberty_layout,acq_port,slow,$(REFUSE_HANDOFF)/liberty_layout.txt) > $(REFUSE_HANDOFF)/liberty_layout.log 2>&1
	-env $(call liberty_common_env,acq_port) LIBCHECK_DESIGN=model LIBCHECK_LEFS=$(HANDOFF_DIR)/acq_port/acq_port.lef \
	  LIBCHECK_LIBS=$(HANDOFF_DIR)/acq_port/acq_port_fast.lib LIBCHECK_NETLIST=$(REFUSE_HANDOFF)/liberty_wrapper.v \
	  LIBCHECK_OUT=$(REFUSE_HANDOFF)/liberty_view.txt $(LIBERTY) > $(REFUSE_HANDOFF)/liberty_view.log 2>&1
	-$(call liberty_judge,acq_port,slow,$(REFUSE_HANDOFF)/liberty_layout.txt,$(REFUSE_HANDOFF)/liberty_view.txt,\
	  $(REFUSE_HANDOFF)/liberty.tsv) > $(REFUSE_HANDOFF)/liberty.log 2>&1
	$(HANDOFF_OWN) handoff_liberty_refuses bash -c '$(call refused_handoff,$(REFUSE_HANDOFF)/liberty.tsv,liberty acq_port SS) \
	  && test $$(grep -cP "\tFAIL\t" $(REFUSE_HANDOFF)/liberty.tsv) -ge 8'

# the partition's high_rate SDC with one north port misspelt
MISSPELT_SDC        := $(REFUSE_HANDOFF)/acq_port_high_rate_misspelt.sdc
refuse-handoff-sdc: handoff
	@mkdir -p $(REFUSE_HANDOFF)
	sed 's/\[get_ports {rx_valid}\]/[get_ports {rx_valid_n}]/' $(HANDOFF_DIR)/acq_port/sdc/acq_port_high_rate.sdc > $(MISSPELT_SDC)
	! cmp -s $(HANDOFF_DIR)/acq_port/sdc/acq_port_high_rate.sdc $(MISSPELT_SDC)
	-$(call sdc_read,acq_port,$(MISSPELT_SDC),acq_port high_rate,$(REFUSE_HANDOFF)/sdc.log,$(REFUSE_HANDOFF)/sdc.txt) \
	  > /dev/null 2>&1
	$(HANDOFF_OWN) handoff_sdc_refuses bash -c '$(call refused_handoff,$(REFUSE_HANDOFF)/sdc.txt,sdc acq_port high_rate) \
	  && grep -qi "rx_valid_n" $(REFUSE_HANDOFF)/sdc.txt'

# ----------------------------------------------------------------------------
# Summary of the checks, kept with the documents
# ----------------------------------------------------------------------------
# the runs whose databases were read, as the summary names them
HANDOFF_RUNS        ?= the flow's routed databases
HANDOFF_SUMMARY     := $(HANDOFF_CHECKS)/summary.rst
handoff-summary:
	python3 scripts/handoff_report.py summary --checks $(HANDOFF_CHECKS) --levels $(HANDOFF_LEVELS) \
	  --runs "$(HANDOFF_RUNS)" \
	  --modes $(HANDOFF_MODES) --corners $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_CORNER_$(role))) \
	  --manifest $(HANDOFF_DIR)/MANIFEST.txt --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
	  --tolerance-pct $(LIBERTY_TOLERANCE_PCT) --out $(HANDOFF_SUMMARY)
	@cat $(HANDOFF_SUMMARY)

.PHONY: handoff-doc
handoff-doc:
	test -s $(HANDOFF_SUMMARY) && cp $(HANDOFF_SUMMARY) doc/reports/handoff_checks.rst

# ----------------------------------------------------------------------------
# North-edge pin order: the committed table against the top's database
# ----------------------------------------------------------------------------
# CI has the placed top only; its pins are those of the routed one.
NORTH_PINS          := python3 scripts/north_pins.py
NORTH_PINS_TABLE    := doc/reports/north_pins.csv
NORTH_PINS_DEF      ?= $(firstword $(wildcard $(HANDOFF_TOP_BUILD)/6_final.def) $(HANDOFF_TOP_BUILD)/3_place.def)
NORTH_PINS_WORK     := build/ownchecks/north_pins
SWAPPED_TABLE       := $(NORTH_PINS_WORK)/north_pins_swapped.csv
CUT_TABLE           := $(NORTH_PINS_WORK)/north_pins_cut.csv

.PHONY: north-pins north-pins-table north-pins-check north-pins-refuses
north-pins: north-pins-check north-pins-refuses

north-pins-table:
	$(NORTH_PINS) --def $(HANDOFF_TOP_BUILD)/6_final.def --write $(NORTH_PINS_TABLE)

north-pins-check:
	@mkdir -p $(NORTH_PINS_WORK)
	$(HANDOFF_OWN) north_pin_table $(NORTH_PINS) --def $(NORTH_PINS_DEF) --check $(NORTH_PINS_TABLE)

# the table with p2_rx_valid and p2_rx_sob swapped, and the table cut short
# in the middle of a row
north-pins-refuses:
	@mkdir -p $(NORTH_PINS_WORK)
	python3 -c 'import sys; rows = open(sys.argv[1]).read().splitlines(); \
	  at = [next(i for i, r in enumerate(rows) if r.startswith(name + ",")) for name in ("p2_rx_valid", "p2_rx_sob")]; \
	  rows[at[0]], rows[at[1]] = rows[at[1]], rows[at[0]]; \
	  open(sys.argv[2], "w").write("\n".join(rows) + "\n")' $(NORTH_PINS_TABLE) $(SWAPPED_TABLE)
	! cmp -s $(NORTH_PINS_TABLE) $(SWAPPED_TABLE)
	$(HANDOFF_OWN) north_pin_table_refuses_swap bash -c '$(NORTH_PINS) --def $(NORTH_PINS_DEF) --check $(SWAPPED_TABLE) \
	  > $(NORTH_PINS_WORK)/swapped.log 2>&1; test $$? -eq 1 && grep -q "^difference: order" $(NORTH_PINS_WORK)/swapped.log'
	{ head -n 100 $(NORTH_PINS_TABLE); sed -n 101p $(NORTH_PINS_TABLE) | cut -d, -f1-2; } > $(CUT_TABLE)
	$(HANDOFF_OWN) north_pin_table_refuses_cut bash -c '$(NORTH_PINS) --def $(NORTH_PINS_DEF) --check $(CUT_TABLE) \
	  > $(NORTH_PINS_WORK)/cut.log 2>&1; test $$? -eq 2 && grep -q "input not read" $(NORTH_PINS_WORK)/cut.log'
