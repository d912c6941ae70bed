# ============================================================================
# gate_sims.mk : scan shift and reset checks on final netlists
# ============================================================================

include tools/gate_sim.mk

GATE_SIM_BUILD ?= build/verify/gate
GATE_SIM_CPUS  ?= 0-3

# Top's final netlist and the log that lists its chains
GATE_ENGINE_FINAL      := $(ENGINE_FINAL)
GATE_ENGINE_NETLIST    := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v
GATE_ENGINE_STITCH_LOG := $(ENGINE_BUILD)/place/place.log

GATE_SIMS := SIM_RUN="$(SIM_RUN)" GATE_SIM_FLAGS="$(GATE_SIM_FLAGS)" \
  GATE_ENGINE_NETLIST=$(GATE_ENGINE_NETLIST) GATE_ENGINE_STITCH_LOG=$(GATE_ENGINE_STITCH_LOG) \
  taskset -c $(GATE_SIM_CPUS) scripts/gate_sims.sh

# $(call gate_sims,CHECK) runs one check at both levels, the top even when
# the tile fails, and fails if either does
gate_sims = status=0; \
  $(GATE_SIMS) $(1) tile $(GATE_SIM_BUILD)/$(1)-tile || status=1; \
  $(GATE_SIMS) $(1) engine $(GATE_SIM_BUILD)/$(1)-engine || status=1; \
  exit $$status

.PHONY: scan-sim scan-sim-fails reset-x-sim reset-x-sim-fails

# Shift through every chain, lengths against the stitch logs
scan-sim: $(TILE_FINAL) $(GATE_ENGINE_FINAL)
	@$(call gate_sims,scan)

# The shift check must fail on a chain with one flop bypassed
scan-sim-fails: $(TILE_FINAL) $(GATE_ENGINE_FINAL)
	@$(call gate_sims,scan-bypass)

# Control outputs known after both resets, from an unknown start
reset-x-sim: $(TILE_FINAL) $(GATE_ENGINE_FINAL)
	@$(call gate_sims,reset-x)

# The reset check must fail on a control output left undriven
reset-x-sim-fails: $(TILE_FINAL) $(GATE_ENGINE_FINAL)
	@$(call gate_sims,reset-x-cut)
