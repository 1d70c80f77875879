# ============================================================================
# flow.mk : synthesis and layout targets of the hardened levels
# ============================================================================
#
# Each step runs in its own make of flow/common/level.mk, which reads the
# level's config.mk; databases of each step stay in build/flow/LEVEL.

FLOW_LEVELS       := acq_port
FLOW_STEPS        := synth floorplan pdn pins scan place abstract placed-checks netlist check image equiv \
                     cts groute route final gds views routed-equiv synth-units units-refuse units-doc
FLOW_LEVEL_MAKE   = $(MAKE) --no-print-directory -f flow/common/level.mk

$(foreach step,$(FLOW_STEPS),$(foreach level,$(FLOW_LEVELS),$(eval \
  $(step)-$(level): ; +$$(FLOW_LEVEL_MAKE) LEVEL=$(level) $(step))))

.PHONY: tools-versions $(foreach step,$(FLOW_STEPS),$(addprefix $(step)-,$(FLOW_LEVELS)))
tools-versions:
	+$(FLOW_LEVEL_MAKE) LEVEL=acq_port versions
