# ============================================================================
# eco1.mk : ECO 1 on release 1.0.1, from patch to routed top
# ============================================================================

ECO1_DIR      := build/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_BUILD    := $(ECO1_DIR)/flow_top
ECO1_PATCH    := eco/eco1.patch
ECO1_START    := build/flow_top/6_final.odb
ECO1_START_V  := $(ECO1_DIR)/start.v
ECO1_JSON     := $(ECO1_DIR)/patch.json
ECO1_TCL      := $(ECO1_DIR)/patch.tcl
ECO1_SPLICES  := $(foreach n,0 1 2 3 4 5 6 7,--splice 'g_port_off[$(n)].u_port_off.u_or/Y=u_port_reset_sync.q[$(n)]') \
                 --splice 'u_state_engine.u_dispatch_gate.u_and/Y=@*'
ECO1_LIBERTY  = $(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*))
ECO1_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/flow/acq_port/acq_port.lef

.PHONY: eco1-source eco1-synth eco1-patch eco1-layout eco1 eco1-views signoff-eco1

# ----------------------------------------------------------------------------
# Patched copy of the released sources, and its design description
# ----------------------------------------------------------------------------
eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests model design.json $(ECO1_SRC)/
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(ECO1_PATCH)
	python3 eco/design_copy.py $(ECO1_SRC) > $(ECO1_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched top, with the released partition views
# ----------------------------------------------------------------------------
eco1-synth: eco1-source
	$(TOP_MAKE) TOP_BUILD=$(ECO1_BUILD) \
	  TOP_SOURCES="$(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv $(ECO1_SRC)/rtl/top/*.sv))" synth-top

# ----------------------------------------------------------------------------
# Patch: the changed cones of the new netlist against the released layout
# ----------------------------------------------------------------------------
eco1-patch: eco1-synth
	mkdir -p $(ECO1_DIR)/logs
	SCAN_DB=$(ECO1_START) SCAN_NETLIST=$(ECO1_START_V) $(PNR) tests/scan/write_netlist.tcl \
	  > $(ECO1_DIR)/logs/start_netlist.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/start_netlist.log; exit 1; }
	python3 scripts/eco_patch.py --old $(ECO1_START_V) --new $(ECO1_BUILD)/synth/synth.v --top aladfar_acq \
	  --liberty $(ECO1_LIBERTY) --lef $(ECO1_LEFS) $(ECO1_SPLICES) --inserted 'p?[0-7]?_?scan_out\[[0-3]\]' \
	  --force 'u_state_engine[.]u_req_tx[.]g_set.*[.]product.*' \
	  --out $(ECO1_JSON) --report $(ECO1_DIR)/patch.rpt --named $(ECO1_DIR)/synth_named.v

# ----------------------------------------------------------------------------
# The routed database with the patch, its GDS and views
# ----------------------------------------------------------------------------
eco1-layout: eco1-patch
	$(TOP_MAKE) TOP_BUILD=$(ECO1_BUILD) ECO_NAME=eco1 ECO_START=$(ECO1_START) ECO_PATCH=$(ECO1_TCL) eco-top
	$(ECO1_EXCEPT) --check

# The [frozen] exceptions and the change report, from the stage's change log
ECO1_EXCEPT = python3 eco/frozen_except.py --log $(ECO1_BUILD)/7_eco_changes.txt --patch-report $(ECO1_DIR)/patch.rpt \
              --config signoff/aladfar_acq_eco1.toml --report doc/reports/eco1_changes.rst
.PHONY: eco1-except
eco1-except:
	$(ECO1_EXCEPT)

eco1-views:
	$(TOP_MAKE) TOP_BUILD=$(ECO1_BUILD) views-top

eco1: eco1-layout eco1-views

signoff-eco1:
	$(SIGNOFF) signoff/aladfar_acq_eco1.toml $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# The project's own checks on the ECO's layout and RTL
# ----------------------------------------------------------------------------
.PHONY: eco1-own
eco1-own:
	status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_TOP_DB=$(ECO1_BUILD)/6_final.odb SCAN_WORK=$(ECO1_DIR)/ownchecks/scan || status=1; \
	$(MAKE) --no-print-directory eco1-xsim || status=1; \
	$(MAKE) --no-print-directory eco1-faults || status=1; \
	$(MAKE) --no-print-directory reports REPORT_TOP=$(ECO1_BUILD) REPORTS_DIR=$(ECO1_DIR)/reports \
	  NETLIST_aladfar_acq="build/flow_top/synth/synth.v $(ECO1_DIR)/synth_named.v" || status=1; \
	$(MAKE) --no-print-directory flat FLAT_DIR=$(ECO1_DIR)/flat FLAT_SIGNOFF_TOP=build/signoff/aladfar_acq_eco1 \
	  FLAT_TOP_DB=$(ECO1_BUILD)/6_final.odb || status=1; \
	exit $$status

# The fault runs fail on release 1.0.1's RTL and pass on the ECO's; with the
# ECO's RTL in the place of the released one the check must refuse.
.PHONY: eco1-faults
eco1-faults:
	$(OWN) eco1_faults scripts/eco1_faults.sh $(SIM)
	$(OWN) eco1_faults_refuses bash -c '! scripts/eco1_faults.sh --break $(SIM) > $(ECO1_DIR)/ownchecks/faults_refuse.log 2>&1'

# the four-state run of the ECO's RTL, with its refusal
.PHONY: eco1-xsim
eco1-xsim:
	$(MAKE) --no-print-directory xsim XPROP_DESIGN=$(ECO1_DIR)/design.json XPROP_WORK=$(ECO1_DIR)/ownchecks/xprop \
	  XPROP_STATUS_TX=$(ECO1_SRC)/rtl/top/status_tx.sv \
	  XPROP_MODELS="$(sort $(wildcard $(ECO1_SRC)/tb/models/*_ASAP7_75t_R.sv))"

# copies of the ECO's clock, layout and flat-timing summaries kept with the documents
.PHONY: eco1-doc
eco1-doc:
	@mkdir -p doc/reports/eco1
	test -s $(ECO1_DIR)/reports/clocks/summary.rst && cp $(ECO1_DIR)/reports/clocks/summary.rst doc/reports/eco1/clock_summary.rst
	test -s $(ECO1_DIR)/reports/layout.rpt && cp $(ECO1_DIR)/reports/layout.rpt doc/reports/eco1/layout.rpt
	test -s $(ECO1_DIR)/flat/summary.rst && cp $(ECO1_DIR)/flat/summary.rst doc/reports/eco1/flat_summary.rst
