# ============================================================================
# ci.mk : continuous integration in lanes, and the nightly checks
# ============================================================================

CI_DIR            := build/ci
CI_COMMA          := ,

.PHONY: ci-lanes ci-function ci-lock-held ci-scan-port ci-floorplan-top ci-early-top ci-early nightly

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
# The released RTL and testbench are held to the lock, so the release's
# mutants cannot change between landings; they run in the whole sign-off
# runs of make signoff. Any other configuration runs its own mutants here.
CI_CONFIG         ?= signoff/aladfar_acq_eco2.toml
CI_RELEASE_CONFIG := signoff/aladfar_acq.toml
CI_CHECKS         ?= lock,design,bench,coverage$(if $(filter $(CI_RELEASE_CONFIG),$(CI_CONFIG)),,$(CI_COMMA)mutants)
CI_FUNCTION_OUT   := build/signoff/ci_function

# The mutants of a configuration that runs them take a lane of their own.
CI_FUNCTION_CHECKS = $(subst $(CI_COMMA)mutants,,$(CI_CHECKS))

ci-function:
	$(SIGNOFF) $(CI_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_FUNCTION_OUT)
	$(if $(findstring mutants,$(CI_CHECKS)),,$(MAKE) --no-print-directory ci-lock-held)

ci-mutants:
	$(if $(findstring mutants,$(CI_CHECKS)),$(SIGNOFF) $(CI_CONFIG) --only mutants --out build/signoff/ci_mutants,@echo "ci: $(CI_CONFIG) leaves its mutants to make signoff")

# Leaving the mutants out rests on the lock, so a lock check that could not
# compare (no lock beside the clone) fails here.
ci-lock-held:
	python3 -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["lock"]["status"]; \
	  print(f"lock: {status}"); sys.exit(status != "pass")' $(CI_FUNCTION_OUT)/report.json \
	  || { echo "ci: mutants of $(CI_CONFIG) are left out, but its lock was not compared"; exit 1; }

# ----------------------------------------------------------------------------
# Partition layout, and the top to its floorplan
# ----------------------------------------------------------------------------
# scan shift through the placed partition alone; the top's chains need its
# placed database and run nightly
ci-scan-port:
	$(OWN) scan_sim_port $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port
	$(OWN) scan_sim_refuses_cut bash -c '! $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port_cut --break cut'
	$(OWN) scan_sim_refuses_move bash -c '! $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port_move --break move'
	$(OWN) scan_sim_refuses_capture bash -c '! $(SCAN_SHIFT) $(SCAN_PORT_ARGS) --work $(SCAN_WORK)/acq_port_capture --break capture'

# Macro orientation, pin sides and the north pin table are fixed at the
# floorplan, so the top is taken no further than its grid here.
CI_TOP_FLOORPLAN_DEF := build/flow_top/2_3_pdn.def

ci-floorplan-top:
	$(TOP_MAKE) synth-top floorplan-top
	+$(MAKE) --no-print-directory north-pins NORTH_PINS_DEF=$(CI_TOP_FLOORPLAN_DEF)

# The top is not placed in CI, so its early sign-off reads the synthesized
# netlist, with the placed partition's views.
ci-early-top:
	$(SIGNOFF) signoff/aladfar_acq.toml --early build/flow_top/synth/synth.v --out build/signoff/early_top

# Both early runs at once: each spends most of its time in one
# single-threaded audit.
ci-early:
	+$(MAKE) --no-print-directory -j 2 --output-sync=target early-port ci-early-top

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lanes run side by side, each part of a lane after the one before, and a
# lane stops at its first failing part. Every tool keeps its thread count
# from tools/, so the lanes reach 16 threads only while the partition is
# placed or the top synthesized (8 each) beside a simulator build (4).
# The model lane is the longest (a single-threaded sweep of 1,200 bursts).
CI_LANES             := function mutants simulation model layout
CI_PARTS_function    ?= ci-function eco2-xsim
CI_PARTS_mutants     ?= ci-mutants
CI_PARTS_simulation  ?= unit rate-change
CI_PARTS_model       ?= model
CI_PARTS_layout      ?= flow-port ci-scan-port ci-floorplan-top ci-early

ci-lanes:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: lanes $(CI_LANES), function checks of $(CI_CONFIG) ($(CI_CHECKS)), load $$(cut -d' ' -f1-3 /proc/loadavg)"
	@$(MAKE) --no-print-directory eco2-source > $(CI_DIR)/eco2-source.log 2>&1 || { tail -30 $(CI_DIR)/eco2-source.log; exit 1; }
	@start=$$(date +%s); pids=""; \
	for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-lane-$$lane & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for lane in $(CI_LANES); do \
	  for log in $$(ls -tr $(CI_DIR)/$$lane/*.log 2>/dev/null); do echo "=== $$log"; cat $$log; done; \
	done; \
	echo "=== parts: lane, part, result, minutes, peak GB"; cat $(CI_DIR)/parts.txt; \
	echo "ci: $$(( ($$(date +%s) - start + 30) / 60 )) minutes, load $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	exit $$status

# A part's output goes to its own log, which ci-lanes prints once every lane
# has ended; a failing part's last lines are printed at once.
ci-lane-%:
	@mkdir -p $(CI_DIR)/$*
	@for part in $(CI_PARTS_$*); do \
	  log=$(CI_DIR)/$*/$$part.log; \
	  if /usr/bin/time -f '%e %M' -o $(CI_DIR)/$*/$$part.time $(MAKE) --no-print-directory $$part > $$log 2>&1; \
	    then result=PASS; else result=FAIL; fi; \
	  tail -1 $(CI_DIR)/$*/$$part.time | awk -v lane=$* -v part=$$part -v result=$$result \
	    '{ printf "%-11s %-17s %s %6.1f min %5.1f GB\n", lane, part, result, $$1 / 60, $$2 / 1048576 }' \
	    | tee -a $(CI_DIR)/parts.txt; \
	  if [ $$result = FAIL ]; then tail -30 $$log; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Nightly: what CI leaves to the placed top and the four-state simulator
# ----------------------------------------------------------------------------
# Every part runs; the target fails if any part did.
NIGHTLY_PARTS := flow-port flow-top north-pins scan-sim early-top bench-4state

nightly:
	status=0; \
	for target in $(NIGHTLY_PARTS); do \
	  $(MAKE) --no-print-directory $$target || { echo "nightly: $$target failed"; status=1; }; \
	done; \
	exit $$status
