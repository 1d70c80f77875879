# ============================================================================
# top.mk : make targets for the top's layout
# ============================================================================

TOP_BUILD ?= build/flow_top
include tools/top.mk
include flow/aladfar_acq/config.mk

TOP_SCRIPTS = flow/aladfar_acq
TOP_NETLIST = $(TOP_BUILD)/synth/synth.v
# stage script, then the database it starts from (none: the netlist)
TOP_STAGE   = cd $(CURDIR) && env $(if $(2),-u LOAD_NETLIST LOAD_DB=$(2),LOAD_NETLIST=$(TOP_NETLIST)) $(3) \
              $(TOP_TIMER) -o $(TOP_BUILD)/logs/$(1).time \
              $(TOP_PNR) -log $(TOP_BUILD)/logs/$(1).log $(TOP_SCRIPTS)/$(1).tcl

.PHONY: views-top extract-top power-sources-top standin-top synth-top floorplan-top place-top groute-top pictures-top script-top \
        cts-top route-top finish-top gds-top back-end-top

# ----------------------------------------------------------------------------
# Stand-in partition views
# ----------------------------------------------------------------------------
$(STANDIN_DIR)/acq_port.lef $(STANDIN_DIR)/acq_port.lib: $(TOP_SCRIPTS)/partition_standin.py
	python3 $< --out $(STANDIN_DIR) $(STANDIN_SIZE)

standin-top: $(STANDIN_DIR)/acq_port.lef

# ----------------------------------------------------------------------------
# Synthesis, with the partitions and SRAMs as boxes
# ----------------------------------------------------------------------------
synth-top: $(PARTITION_LIB) $(PARTITION_LEF)
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	$(TOP_TIMER) -o $(TOP_BUILD)/logs/synth.time $(TOP_SYNTH) level $(DESIGN_NAME) sdc $(TOP_SDC_FILE) out $(TOP_BUILD)/synth \
	  vt "$(SYNTH_VT)" threads $(TOP_THREADS) macros "$(SRAM_LIB) $(PARTITION_LIB)" \
	  sdc_dirs "$(CURDIR)/constraints/aladfar_acq /opt/signoff" \
	  files "$(TOP_SOURCES)" > $(TOP_BUILD)/logs/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout stages; each saves its database and DEF in $(TOP_BUILD)
# ----------------------------------------------------------------------------
floorplan-top:
	mkdir -p $(TOP_BUILD)/logs
	$(call TOP_STAGE,floorplan)
	$(call TOP_STAGE,pins,$(TOP_BUILD)/2_1_floorplan.odb)
	$(call TOP_STAGE,pdn,$(TOP_BUILD)/2_2_pins.odb)
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) PICTURE=2_3_pdn pictures-top
	cmp $(TOP_BUILD)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "$(POWER_SOURCES) is not the grid's: make power-sources-top"; exit 1; }

# The sign-off configuration's feed points, written by the grid step
POWER_SOURCES = signoff/aladfar_acq.power.toml
power-sources-top:
	cp $(TOP_BUILD)/power_sources.toml $(POWER_SOURCES)

place-top:
	$(call TOP_STAGE,place,$(TOP_BUILD)/2_3_pdn.odb)
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) PICTURE=3_place pictures-top

groute-top:
	$(call TOP_STAGE,groute,$(TOP_BUILD)/3_place.odb)
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) PICTURE=4_groute pictures-top
	python3 $(TOP_SCRIPTS)/congestion_map.py $(TOP_BUILD)/4_groute_map.csv $(TOP_BUILD)/4_groute_blocks.csv $(TOP_BUILD)/4_groute_congestion.png

# ----------------------------------------------------------------------------
# Clock tree, routing and finish, timed at SS and FF
# ----------------------------------------------------------------------------
back-end-top: cts-top route-top finish-top

cts-top:
	$(call TOP_STAGE,cts,$(TOP_BUILD)/4_groute.odb)

route-top:
	$(call TOP_STAGE,route,$(TOP_BUILD)/5_1_cts.odb,CLOCK_TREE_BUILT=1)
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) PICTURE=5_3_route pictures-top

finish-top:
	$(call TOP_STAGE,final,$(TOP_BUILD)/5_3_route.odb,CLOCK_TREE_BUILT=1)
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) gds-top

# The technology file names its LEFs relative to the DEF's folder, or the
# merged GDS loses its vias.
gds-top:
	$(TOP_KLAYOUT_PYTHON) $(TOP_KLAYOUT_TECH) --template $(KLAYOUT_TECH_FILE) \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) \
	  --reference-dir $(TOP_BUILD)
	@test -n "$(PARTITION_GDS)" || echo "gds: $(PARTITION_BUILD)/6_final.gds is missing, so the merged GDS lacks the partitions"
	cd $(CURDIR) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)$(if $(PARTITION_GDS),,|$(FP_PARTITION_MASTER))' \
	  $(TOP_TIMER) -o $(TOP_BUILD)/logs/gds.time \
	  $(TOP_KLAYOUT) -rd design_name=$(DESIGN_NAME) -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES) $(PARTITION_GDS)" -rd seal_file="" -rd out_file=$(TOP_BUILD)/6_final.gds \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="$(GDS_LAYER_MAP)" \
	  -r $(TOP_DEF2STREAM) > $(TOP_BUILD)/logs/gds.log 2>&1
	@grep -E "ERROR|Error|missing" $(TOP_BUILD)/logs/gds.log || true
	test -s $(TOP_BUILD)/6_final.gds

# Hand-off views of the routed top: the SPEF from the extraction step, LEF
# and netlist from the slow session, Liberty one corner a session on that
# SPEF, and the sign-off modes' SDC.
VIEW_SPEF = $(TOP_BUILD)/views/aladfar_acq.spef
export VIEW_SPEF
views-top: extract-top
	cd $(CURDIR) && env WRITE_VIEWS=1 VIEW_ROLE=slow VIEW_LIB_FILES="$(LIB_FILES)" LOAD_DB=$(TOP_BUILD)/6_final.odb \
	  $(TOP_PNR) -log $(TOP_BUILD)/logs/views_slow.log $(TOP_SCRIPTS)/views.tcl
	cd $(CURDIR) && env WRITE_VIEWS=1 VIEW_ROLE=fast VIEW_LIB_FILES="$(LIB_FILES_FF)" LOAD_DB=$(TOP_BUILD)/6_final.odb \
	  $(TOP_PNR) -log $(TOP_BUILD)/logs/views_fast.log $(TOP_SCRIPTS)/views.tcl
	cd $(CURDIR) && env WRITE_VIEWS=1 VIEW_ROLE=typical VIEW_LIB_FILES="$(LIB_FILES_TT)" LOAD_DB=$(TOP_BUILD)/6_final.odb \
	  $(TOP_PNR) -log $(TOP_BUILD)/logs/views_typical.log $(TOP_SCRIPTS)/views.tcl
	cp constraints/aladfar_acq/*.sdc $(TOP_BUILD)/views/
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/views/aladfar_acq.gds

# parasitics of the routed top, in OpenROAD on the final DEF
extract-top: export EXTRACT_DEF = $(TOP_BUILD)/6_final.def
extract-top: export EXTRACT_SPEF = $(VIEW_SPEF)
extract-top: export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
extract-top:
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	rm -f $(VIEW_SPEF)
	cd $(CURDIR) && $(TOP_VIEWER) -log $(TOP_BUILD)/logs/extract.log $(TOP_SCRIPTS)/extract.tcl
	@grep -q "extract: $(VIEW_SPEF) written" $(TOP_BUILD)/logs/extract.log

# pictures from the stage's DEF
pictures-top: export PICTURE_DEF = $(TOP_BUILD)/$(PICTURE).def
pictures-top:
	cd $(CURDIR) && $(TOP_VIEWER) -log $(TOP_BUILD)/logs/picture_$(PICTURE).log $(TOP_SCRIPTS)/picture.tcl

# any script with the top's settings, e.g. SCRIPT=report.tcl LOAD_DB=...
script-top:
	cd $(CURDIR) && $(TOP_PNR) $(SCRIPT)

# static drop of a stage, e.g. DROP_DEF=$(TOP_BUILD)/2_3_pdn.def
drop-top: export DROP_DEF ?= $(TOP_BUILD)/6_final.def
drop-top:
	cd $(CURDIR) && $(TOP_VIEWER) -log $(TOP_BUILD)/logs/drop_$(notdir $(basename $(DROP_DEF))).log $(TOP_SCRIPTS)/drop.tcl

# ----------------------------------------------------------------------------
# Functional ECO ECO_NAME on a routed top (ECO_START) into TOP_BUILD, as
# 6_final so that the GDS, extraction and view targets serve it unchanged
# ----------------------------------------------------------------------------
.PHONY: eco-top
eco-top:
	mkdir -p $(TOP_BUILD)/logs
	cd $(CURDIR) && env -u LOAD_NETLIST LOAD_DB=$(ECO_START) CLOCK_TREE_BUILT=1 ECO_PATCH=$(ECO_PATCH) \
	  ECO_PREFIX=$(ECO_NAME)_ $(ECO_SETTINGS_$(ECO_NAME)) $(TOP_TIMER) -o $(TOP_BUILD)/logs/$(ECO_NAME).time \
	  $(TOP_PNR) -log $(TOP_BUILD)/logs/$(ECO_NAME).log $(TOP_SCRIPTS)/eco.tcl
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) PICTURE=6_final pictures-top
	$(MAKE) -f $(TOP_SCRIPTS)/top.mk TOP_BUILD=$(TOP_BUILD) gds-top
