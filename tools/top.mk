# ============================================================================
# top.mk : tool invocations for the top's layout
# ============================================================================

TOP_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_THREADS   ?= 8
# cores the top's jobs are held to
TOP_CPUS      ?= 7-14

# synthesis (the shared script in this folder)
TOP_SYNTH     ?= gatesyn $(TOP_TOOLS_DIR)/synth.tcl

# place and route, one script a stage
TOP_PNR       ?= taskset -c $(TOP_CPUS) laypnr -no_splash -threads $(TOP_THREADS) -exit

# pictures and DEF reading
TOP_VIEWER    ?= env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) -exit

# GDS merge from the final DEF
TOP_KLAYOUT   ?= taskset -c $(TOP_CPUS) klayout -zz
TOP_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TOP_DEF2STREAM ?= $(FLOW_HOME)/util/def2stream.py
TOP_KLAYOUT_TECH ?= $(FLOW_HOME)/util/generate_klayout_tech.py

# wall time and peak memory of a stage
TOP_TIMER     ?= /usr/bin/time -f "%e s wall, %M kB peak"

# Steps that use the place-and-route tool's own commands and options; the
# stage scripts run them from these variables.
TOP_CTS_CMD       ?= clock_tree_synthesis -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SLEW)
TOP_DROUTE_CMD    ?= detailed_route -droute_time_limit $(ROUTE_TIME_LIMIT) -verbose 1
TOP_EXTRACT_CMD   ?= extract_parasitics -for_timing -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules
TOP_ROUTED_REPAIR_CMD ?= repair_routed_timing -setup_margin $(ROUTE_SETUP_MARGIN) -hold_margin $(HOLD_MARGIN) \
                     -extract_args {-ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules} \
                     -route_args {-droute_time_limit $(ROUTE_TIME_LIMIT)}
TOP_DRC_CHECK_CMD ?= detailed_route -check_only -output_drc
# Repairs keep to the limits that sign-off judges: no cures against switching
# neighbours, which no limit asks for. Kept in the database from placement on.
TOP_REPAIR_SCOPE_CMD ?= set_signoff_parts -noise_cures 0
export TOP_CTS_CMD TOP_REPAIR_SCOPE_CMD TOP_DROUTE_CMD TOP_EXTRACT_CMD TOP_ROUTED_REPAIR_CMD TOP_DRC_CHECK_CMD
