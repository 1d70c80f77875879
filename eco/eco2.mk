# ============================================================================
# eco2.mk : ECO 2 on the top after ECO 1, from patch to routed top
# ============================================================================

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_BUILD    := $(ECO2_DIR)/flow_top
ECO2_PATCH    := eco/eco2.patch
ECO2_START    := $(ECO1_BUILD)/6_final.odb
ECO2_START_V  := $(ECO2_DIR)/start.v
ECO2_JSON     := $(ECO2_DIR)/patch.json
ECO2_TCL      := $(ECO2_DIR)/patch.tcl

.PHONY: eco2-source eco2-synth eco2-patch eco2-layout eco2 eco2-views signoff-eco2 eco2-except eco2-own eco2-faults \
        eco2-xsim eco2-doc

# ----------------------------------------------------------------------------
# ECO 1's patched sources with this patch on top, and their description
# ----------------------------------------------------------------------------
eco2-source: eco1-source
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_DIR)
	cp -r $(ECO1_SRC) $(ECO2_SRC)
	cd $(ECO2_SRC) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(ECO2_PATCH)
	python3 eco/design_copy.py $(ECO2_SRC) > $(ECO2_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched top, with the released partition views
# ----------------------------------------------------------------------------
eco2-synth: eco2-source
	$(TOP_MAKE) TOP_BUILD=$(ECO2_BUILD) \
	  TOP_SOURCES="$(sort $(wildcard $(ECO2_SRC)/rtl/common/*.sv $(ECO2_SRC)/rtl/top/*.sv))" synth-top

# ----------------------------------------------------------------------------
# Patch: the changed cones of the new netlist against ECO 1's routed top
# ----------------------------------------------------------------------------
eco2-patch: eco2-synth
	mkdir -p $(ECO2_DIR)/logs
	SCAN_DB=$(ECO2_START) SCAN_NETLIST=$(ECO2_START_V) $(PNR) tests/scan/write_netlist.tcl \
	  > $(ECO2_DIR)/logs/start_netlist.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/start_netlist.log; exit 1; }
	python3 scripts/eco_patch.py --old $(ECO2_START_V) --new $(ECO2_BUILD)/synth/synth.v --top aladfar_acq \
	  --liberty $(ECO1_LIBERTY) --lef $(ECO1_LEFS) --inserted 'p?[0-7]?_?scan_out\[[0-3]\]' --prefix eco2_ \
	  --out $(ECO2_JSON) --report $(ECO2_DIR)/patch.rpt --named $(ECO2_DIR)/synth_named.v

# ----------------------------------------------------------------------------
# The routed database with the patch, its GDS and views
# ----------------------------------------------------------------------------
eco2-layout: eco2-patch
	$(TOP_MAKE) TOP_BUILD=$(ECO2_BUILD) ECO_NAME=eco2 ECO_START=$(ECO2_START) ECO_PATCH=$(ECO2_TCL) eco-top
	$(ECO2_EXCEPT) --check

# The [frozen] exceptions and the change report, from the stage's change log
ECO2_EXCEPT = python3 eco/frozen_except.py --log $(ECO2_BUILD)/7_eco_changes.txt --patch-report $(ECO2_DIR)/patch.rpt \
              --config signoff/aladfar_acq_eco2.toml --report doc/reports/eco2_changes.rst \
              --name "ECO 2" --target eco2-except
eco2-except:
	$(ECO2_EXCEPT)

eco2-views:
	$(TOP_MAKE) TOP_BUILD=$(ECO2_BUILD) views-top

eco2: eco2-layout eco2-views

signoff-eco2:
	$(SIGNOFF) signoff/aladfar_acq_eco2.toml $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# The project's own checks on the ECO's layout and RTL
# ----------------------------------------------------------------------------
eco2-own:
	status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_TOP_DB=$(ECO2_BUILD)/6_final.odb SCAN_WORK=$(ECO2_DIR)/ownchecks/scan || status=1; \
	$(MAKE) --no-print-directory eco2-xsim || status=1; \
	$(MAKE) --no-print-directory eco1-faults || status=1; \
	$(MAKE) --no-print-directory eco2-faults || status=1; \
	$(MAKE) --no-print-directory reports REPORT_TOP=$(ECO2_BUILD) REPORTS_DIR=$(ECO2_DIR)/reports \
	  NETLIST_aladfar_acq="build/flow_top/synth/synth.v $(ECO1_DIR)/synth_named.v $(ECO2_DIR)/synth_named.v" || status=1; \
	$(MAKE) --no-print-directory flat FLAT_DIR=$(ECO2_DIR)/flat FLAT_SIGNOFF_TOP=build/signoff/aladfar_acq_eco2 \
	  FLAT_TOP_DB=$(ECO2_BUILD)/6_final.odb || status=1; \
	exit $$status

# The report-order run fails on ECO 1's RTL and passes on this ECO's; with
# this ECO's RTL in the place of ECO 1's the check must refuse.
eco2-faults:
	@mkdir -p $(ECO2_DIR)/ownchecks
	$(OWN) eco2_faults scripts/eco2_faults.sh $(SIM)
	$(OWN) eco2_faults_refuses bash -c '! scripts/eco2_faults.sh --break $(SIM) > $(ECO2_DIR)/ownchecks/faults_refuse.log 2>&1'

# the four-state run of the ECO's RTL, with its refusal
eco2-xsim:
	$(MAKE) --no-print-directory xsim XPROP_DESIGN=$(ECO2_DIR)/design.json XPROP_WORK=$(ECO2_DIR)/ownchecks/xprop \
	  XPROP_STATUS_TX=$(ECO2_SRC)/rtl/top/status_tx.sv \
	  XPROP_MODELS="$(sort $(wildcard $(ECO2_SRC)/tb/models/*_ASAP7_75t_R.sv))"

# copies of the ECO's clock, layout and flat-timing summaries kept with the documents
eco2-doc:
	@mkdir -p doc/reports/eco2
	test -s $(ECO2_DIR)/reports/clocks/summary.rst && cp $(ECO2_DIR)/reports/clocks/summary.rst doc/reports/eco2/clock_summary.rst
	test -s $(ECO2_DIR)/reports/layout.rpt && cp $(ECO2_DIR)/reports/layout.rpt doc/reports/eco2/layout.rpt
	test -s $(ECO2_DIR)/flat/summary.rst && cp $(ECO2_DIR)/flat/summary.rst doc/reports/eco2/flat_summary.rst
