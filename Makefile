# ============================================================================
# Makefile : build, test and sign-off of Aladfar-ACQ
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include scripts/reports.mk
include scripts/flat.mk
include scripts/handoff.mk
include ci.mk
include eco/eco1.mk
include eco/eco2.mk

OWN          := scripts/own_check.sh
TOP_MAKE     := $(MAKE) --no-print-directory -f flow/aladfar_acq/top.mk
SIGNOFF      := signoff run
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: help ci readme-picture bench-4state rate-change model unit unit-ekf unit-port unit-top function early early-port early-top \
        flow-port port flow-top check-top signoff

help:
	@echo "make ci          what continuous integration runs"
	@echo "make model       filter schedule report and variance sweep"
	@echo "make unit        unit testbenches of the filter, the partition and the top"
	@echo "make rate-change rate-change run with a pulse check at every rate mux"
	@echo "make bench-4state every testbench run in the four-state simulator"
	@echo "make xsim        no control output unknown after reset, four-state RTL run"
	@echo "make scan-sim    scan shift through every chain of the placed netlists"
	@echo "make function    sign-off of design and testbench at the top"
	@echo "make flow-port   partition through placement, its checks and equivalence"
	@echo "make port        partition to GDS: flow-port, tree, routes, GDS, routed views and equivalence"
	@echo "make flow-top    top through placement and first global route"
	@echo "make top         top from synthesis to routed database and GDS"
	@echo "make signoff-top sign-off of the top's layout (timing, layout checks)"
	@echo "make early       early sign-off (constraints, taps) of both levels"
	@echo "make signoff     both levels built, whole sign-off runs at both levels and the project's own checks"
	@echo "make release     make signoff with the release bars, then the hand-off views and their checks"
	@echo "make handoff     hand-off views of both levels into build/handoff, with a manifest"
	@echo "make handoff-checks LEF against GDS, Liberty against the layout, SDC read-back, refusals"
	@echo "make north-pins  committed north pin table against the top's database"

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
model:
	$(OWN) model_schedule python3 -m model.schedule --check
	$(OWN) model_schedule_refuses bash -c "! python3 -m model.schedule --check --perturb"
	$(OWN) model_variance_sweep python3 -m model.sweep 400

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
unit: unit-ekf unit-port unit-top

unit-ekf:
	$(OWN) unit_ekf_arith sh tests/unit/ekf/run_units.sh
	$(OWN) unit_ekf_core sh tests/unit/ekf/run_core.sh

unit-port:
	$(OWN) unit_port bash tests/unit/port/run.sh

unit-top:
	$(OWN) unit_top sh tests/unit/top/run.sh

# Every testbench run in the four-state simulator
bench-4state:
	$(OWN) bench_4state scripts/bench_4state.sh $(SIM)

# The rate-change run with a pulse check bound into every rate mux
rate-change:
	$(OWN) rate_change_pulses bash tests/rate_change/run.sh
	$(OWN) rate_change_refuses bash -c '! bash tests/rate_change/run.sh --break > build/rate_change_refuse.log 2>&1 \
	  && grep -q "MUX PULSE FAIL" build/rate_change_refuse.log'

# ----------------------------------------------------------------------------
# Sign-off of the function (RTL and testbench)
# ----------------------------------------------------------------------------
function:
	$(SIGNOFF) signoff/aladfar_acq.toml --only $(CI_FUNCTION) --out build/signoff/function

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------
flow-port: place-acq_port
	$(MAKE) --no-print-directory abstract-acq_port
	$(MAKE) --no-print-directory placed-checks-acq_port
	$(MAKE) --no-print-directory check-acq_port
	$(MAKE) --no-print-directory netlist-acq_port
	$(MAKE) --no-print-directory equiv-acq_port

# The routed views replace the placed ones under the same names.
port: flow-port
	$(MAKE) --no-print-directory gds-acq_port
	$(MAKE) --no-print-directory views-acq_port
	$(MAKE) --no-print-directory routed-equiv-acq_port

flow-top:
	$(TOP_MAKE) synth-top floorplan-top place-top groute-top

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------
early: early-port early-top

early-port:
	$(SIGNOFF) signoff/acq_port.toml --early build/flow/acq_port/3_2_place.def --out build/signoff/early_port

early-top:
	$(SIGNOFF) signoff/aladfar_acq.toml --early build/flow_top/3_place.def --out build/signoff/early_top

# ----------------------------------------------------------------------------
# README picture: placed cells of the routed top and of its partitions by
# kind, without wires
# ----------------------------------------------------------------------------
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
README_TOP_DEF ?= build/eco2/flow_top/6_final.def
readme-picture:
	$(PYTHON_EXE) scripts/layout_picture.py --top-def $(README_TOP_DEF) \
	  --partition-def build/flow/acq_port/6_final.def \
	  --lef $(foreach vt,R L SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PICTURE_LEF_DIR)/fakeram_256x128.lef build/flow/acq_port/acq_port.lef \
	  --out doc/images/aladfar_acq_layout.png --width 2000

# ----------------------------------------------------------------------------
# Top layout from placement to GDS
# ----------------------------------------------------------------------------
.PHONY: top top-back-end signoff-top

top:
	$(TOP_MAKE) synth-top floorplan-top place-top groute-top back-end-top views-top

top-back-end:
	$(TOP_MAKE) back-end-top

signoff-top:
	$(SIGNOFF) signoff/aladfar_acq.toml --only slack,electrical,clocks,placement,macros,routing,grid --out build/flow_top/signoff_top

# ----------------------------------------------------------------------------
# Sign-off: a whole run at each level, the partition first, then the
# project's own checks. Every part runs; the target fails if any part did.
# ----------------------------------------------------------------------------
# SIGNOFF_FLAGS passes options to both whole runs: --release for the
# release bars, --record to renew runs/signoff.csv after a change that
# moves the main figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff-runs layouts release
# What ships is the partition and the top after ECO 2. Release 1.0.1's top
# and the top after ECO 1 are built as the ECOs' starts; the first has its
# own whole run in signoff-release, the second in signoff-eco1.
signoff-runs:
	status=0; \
	$(SIGNOFF) signoff/acq_port.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) signoff/aladfar_acq_eco2.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Both levels to GDS and their routed views, then the ECOs on the top; on a
# built tree only what changed is redone.
layouts:
	$(MAKE) --no-print-directory port
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory eco2

signoff: layouts
	status=0; \
	for target in signoff-runs eco2-own; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# release 1.0.1: the whole run of its top and the own checks on its layout
.PHONY: signoff-release
signoff-release:
	status=0; \
	$(SIGNOFF) signoff/aladfar_acq.toml $(SIGNOFF_FLAGS) || status=1; \
	for target in scan-sim xsim reports flat; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-release: $$target failed"; status=1; }; \
	done; \
	exit $$status

# The release: the whole runs with the release bars, the own checks, and the
# hand-off views with their checks.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory handoff-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-lanes

# ----------------------------------------------------------------------------
# Scan shift through the placed netlists
# ----------------------------------------------------------------------------
SCAN_WORK         := build/ownchecks/scan
SCAN_PORT_NETLIST ?= build/flow/acq_port/3_place_equiv.v
SCAN_PORT_LOG     ?= build/flow/acq_port/logs/3_place.log
SCAN_TOP_DB       ?= build/flow_top/3_place.odb
SCAN_TOP_NETLIST  := $(SCAN_WORK)/aladfar_acq/3_place.v
SCAN_SHIFT        = python3 scripts/scan_shift.py --sim "$(SIM_NETLIST)"
SCAN_PORT_ARGS    = --netlist $(SCAN_PORT_NETLIST) --top acq_port --expect-log $(SCAN_PORT_LOG)
SCAN_TOP_ARGS     = --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PORT_NETLIST) \
                    --model tb/models/fakeram_256x128.sv --top aladfar_acq

.PHONY: scan-sim xsim

scan-sim:
	$(OWN) scan_sim_port $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port
	$(OWN) scan_sim_refuses_cut bash -c '! $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port_cut --break cut'
	$(OWN) scan_sim_refuses_move bash -c '! $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port_move --break move'
	$(OWN) scan_sim_refuses_capture bash -c '! $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port_capture --break capture'
	@mkdir -p $(dir $(SCAN_TOP_NETLIST))
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_TOP_NETLIST) $(PNR) tests/scan/write_netlist.tcl \
	  > $(SCAN_WORK)/aladfar_acq/netlist.log 2>&1 || { tail -20 $(SCAN_WORK)/aladfar_acq/netlist.log; exit 1; }
	$(OWN) scan_sim_top_ports $(SCAN_SHIFT) $(SCAN_TOP_ARGS) --chains '^p[0-7]_scan_in' --work $(SCAN_WORK)/aladfar_acq_ports
	$(OWN) scan_sim_top $(SCAN_SHIFT) $(SCAN_TOP_ARGS) --chains '^scan_in' --work $(SCAN_WORK)/aladfar_acq_own

# ----------------------------------------------------------------------------
# Unknowns after reset, RTL from an all-unknown start
# ----------------------------------------------------------------------------
XPROP_WORK        := build/ownchecks/xprop
XPROP_DESIGN      := design.json
XPROP_STATUS_TX   := rtl/top/status_tx.sv
XPROP_MODELS      := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_R.sv tb/models/INVx1_ASAP7_75t_R.sv
XPROP_SOURCES     := $(XPROP_MODELS) tb/models/fakeram_256x128.sv tests/xprop/xprop_tb.sv
XPROP_SEEDS       ?= 1 2 3

# The broken copy drops the reset of the status queue count, so m_axis_tvalid
# stays unknown and the bench must fail.
xsim:
	@mkdir -p $(XPROP_WORK)/broken
	python3 -c 'import json; print("\n".join(json.load(open("$(XPROP_DESIGN)"))["files"]))' > $(XPROP_WORK)/rtl.f
	printf '%s\n' $(XPROP_SOURCES) >> $(XPROP_WORK)/rtl.f
	$(OWN) xsim_rtl bash -c '$(foreach seed,$(XPROP_SEEDS),$(call SIM_FOUR_STATE,$(XPROP_WORK)/rtl.f,xprop_tb,$(seed)) &&) true'
	sed '/^ *count *<= .0;/d' $(XPROP_STATUS_TX) > $(XPROP_WORK)/broken/status_tx.sv
	! cmp -s $(XPROP_STATUS_TX) $(XPROP_WORK)/broken/status_tx.sv
	sed 's#^$(XPROP_STATUS_TX)$$#$(XPROP_WORK)/broken/status_tx.sv#' $(XPROP_WORK)/rtl.f > $(XPROP_WORK)/broken.f
	$(OWN) xsim_refuses bash -c '! $(call SIM_FOUR_STATE,$(XPROP_WORK)/broken.f,xprop_tb,1)'
