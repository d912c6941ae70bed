# ============================================================================
# eco_checks.mk : own checks on the final layout of release 1.2
# ============================================================================
# Each eco-* target runs the own check of that name in a make of its own,
# with the top's inputs from ECO_BUILD and its results below ECO_VERIFY, so
# that those of release 1.1 are kept. The tile is that of release 1.1.

ECO_FINAL_DIR  := $(ECO_BUILD)/final
ECO_STAGE_DIR  := $(ECO_BUILD)/functional
ECO_FINAL      := $(ECO_FINAL_DIR)/$(ENGINE_DESIGN).odb
ECO_NETLIST    := $(ECO_FINAL_DIR)/$(ENGINE_DESIGN).v
ECO_SPEF       := $(ECO_FINAL_DIR)/$(ENGINE_DESIGN).spef
ECO_DEF        := $(ECO_FINAL_DIR)/$(ENGINE_DESIGN).def
ECO_REPORT     := $(ECO_FINAL_DIR)/$(ENGINE_DESIGN).final.rpt
ECO_STAGE_LOG  := $(ECO_STAGE_DIR)/functional.log
ECO_DRC_REPORT := $(ECO_STAGE_DIR)/$(ENGINE_DESIGN).drc.rpt
ECO_VERIFY     ?= build/verify/eco

# The sub-make must never remake a layout of release 1.1, which the ECO
# starts from, nor the ECO's own stage and patched tree: each one is taken
# as it stands.
ECO_FROZEN  = $(TILE_FINAL) $(FIGURES_TILE_VIEW) $(ENGINE_FINAL) $(ECO_STAGE) $(ECO_BUILD)/tree.sha256
ECO_CHECK   = $(MAKE) --no-print-directory $(foreach file,$(ECO_FROZEN),-o $(file))

.PHONY: eco-own-checks eco-routed-checks eco-flat-timing eco-scan-sim eco-reset-x-sim eco-layout-figures \
  eco-power-windows eco-port-budget eco-hold-stages eco-own-checks-fails eco-scan-sim-fails \
  eco-hold-stages-fails

ECO_OWN_CHECKS := eco-routed-checks eco-flat-timing eco-scan-sim eco-reset-x-sim eco-layout-figures \
  eco-power-windows eco-port-budget eco-hold-stages

# The checks run one after another in a make of their own, once the ECO's
# layout is written: checks run side by side would each test the stamps
# of the same stages at once, and one could remake a stage that another
# reads. Within make signoff they also wait for every layout and check of
# the top make.
ECO_CHECKS_AFTER = $(if $(filter signoff,$(MAKECMDGOALS)),own-checks equivalence eco-equivalence eco-final eco-abstract)

eco-own-checks: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_DEF) $(ECO_REPORT) $(ECO_STAGE_LOG) \
    $(ECO_DRC_REPORT) | $(ECO_CHECKS_AFTER)
	+$(ECO_CHECK) -j1 $(ECO_OWN_CHECKS)

# Inputs that only the ECO's layout gives, each with a bad copy
eco-own-checks-fails: eco-scan-sim-fails eco-hold-stages-fails

# ----------------------------------------------------------------------------
# Router DRC and slack
# ----------------------------------------------------------------------------
# Release 1.1's routing logs come first, then the ECO stage's incremental
# routing
eco-routed-checks: $(ECO_FINAL) $(ECO_REPORT) $(ECO_STAGE_LOG) $(ECO_DRC_REPORT)
	+$(ECO_CHECK) routed-checks ROUTED_ENGINE_FINAL=$(ECO_FINAL) \
	  ROUTED_ENGINE_LOGS="$(ROUTED_ENGINE_LOGS) $(ECO_STAGE_LOG)" \
	  ROUTED_ENGINE_DRC=$(ECO_DRC_REPORT) ROUTED_ENGINE_DIR=$(ECO_FINAL_DIR)

# ----------------------------------------------------------------------------
# Flat timing and port budgets
# ----------------------------------------------------------------------------
ECO_FLAT = FLAT_ENGINE_FINAL=$(ECO_FINAL) FLAT_ENGINE_NETLIST=$(ECO_NETLIST) FLAT_ENGINE_SPEF=$(ECO_SPEF)

eco-flat-timing: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_SPEF)
	+$(ECO_CHECK) flat-timing $(ECO_FLAT) FLAT_BUILD=$(ECO_VERIFY)/flat_timing

eco-port-budget: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_SPEF)
	+$(ECO_CHECK) port-budget $(ECO_FLAT) BUDGET_BUILD=$(ECO_VERIFY)/port_budget

# ----------------------------------------------------------------------------
# Gate-level simulations
# ----------------------------------------------------------------------------
ECO_GATE = GATE_ENGINE_FINAL=$(ECO_FINAL) GATE_ENGINE_NETLIST=$(ECO_NETLIST) \
  GATE_ENGINE_STITCH_LOG=$(ECO_STAGE_LOG) GATE_SIM_BUILD=$(ECO_VERIFY)/gate

eco-scan-sim: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_STAGE_LOG)
	+$(ECO_CHECK) scan-sim $(ECO_GATE)

eco-reset-x-sim: $(ECO_FINAL) $(ECO_NETLIST)
	+$(ECO_CHECK) reset-x-sim $(ECO_GATE)

# The shift check must fail on a copy of the ECO stage's log with the length
# of chain 30 one flop longer than the netlist's
ECO_SCAN_FAULT := $(ECO_VERIFY)/gate/scan-length
ECO_SCAN_LOG   := $(ECO_SCAN_FAULT)/functional.log

eco-scan-sim-fails: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_STAGE_LOG)
	@rm -rf $(ECO_SCAN_FAULT) && mkdir -p $(ECO_SCAN_FAULT)
	awk '/^Scan chain 30 \(aclk\): [0-9]+ flops$$/ { $$5 = $$5 + 1; planted = $$5 } { print } \
	  END { if (!planted) exit 1 }' $(ECO_STAGE_LOG) > $(ECO_SCAN_LOG) || \
	  { echo "eco-scan-sim-fails: no line of chain 30 in $(ECO_STAGE_LOG)"; exit 1; }
	@reported=$$(sed -nE 's/^Scan chain 30 \(aclk\): ([0-9]+) flops$$/\1/p' $(ECO_SCAN_LOG)); \
	  if SIM_RUN="$(SIM_RUN)" GATE_SIM_FLAGS="$(GATE_SIM_FLAGS)" GATE_ENGINE_NETLIST=$(ECO_NETLIST) \
	    GATE_ENGINE_STITCH_LOG=$(ECO_SCAN_LOG) taskset -c $(GATE_SIM_CPUS) scripts/gate_sims.sh scan engine \
	    $(ECO_SCAN_FAULT)/engine > $(ECO_SCAN_FAULT)/check.log 2>&1; then \
	    cat $(ECO_SCAN_FAULT)/check.log; echo "eco-scan-sim-fails: the check passed a wrong chain length"; exit 1; fi; \
	  grep -E '^(FAIL|SCAN FAIL) ' $(ECO_SCAN_FAULT)/check.log; \
	  grep -qE "^SCAN FAIL chain 30: [0-9]+ flops shifted, $$reported reported$$" $(ECO_SCAN_FAULT)/check.log || \
	    { echo "eco-scan-sim-fails: no length fault named for chain 30"; exit 1; }
	@echo "eco-scan-sim-fails: the check failed on chain 30 one flop too long, as it must"

# ----------------------------------------------------------------------------
# Layout figures and power
# ----------------------------------------------------------------------------
eco-layout-figures: $(ECO_FINAL) $(ECO_SPEF)
	+$(ECO_CHECK) layout-figures FIGURES_ENGINE_DB=$(ECO_FINAL) FIGURES_ENGINE_SPEF=$(ECO_SPEF) \
	  FIGURES_BUILD=$(ECO_VERIFY)/layout_figures

eco-power-windows: $(ECO_FINAL) $(ECO_NETLIST) $(ECO_SPEF)
	+$(ECO_CHECK) power-windows POWER_ENGINE_NETLIST=$(ECO_NETLIST) POWER_ENGINE_SPEF=$(ECO_SPEF) \
	  POWER_BUILD=$(ECO_VERIFY)/power

# ----------------------------------------------------------------------------
# Hold buffers by stage
# ----------------------------------------------------------------------------
# Release 1.1's stages of the top up to its ECO stage, then the functional
# ECO stage by its log and the ECO's final DEF
ECO_HOLD_STAGES := $(foreach stage,cts route eco,engine:$(stage)=$(ENGINE_BUILD)/$(stage)/$(ENGINE_DESIGN).def) \
  engine:functional=$(ECO_STAGE_LOG) engine:final=$(ECO_DEF)

eco-hold-stages: $(ECO_FINAL) $(ECO_DEF) $(ECO_STAGE_LOG)
	+$(ECO_CHECK) hold-stages HOLD_ENGINE_FINAL=$(ECO_FINAL) HOLD_ENGINE_STAGES="$(ECO_HOLD_STAGES)" \
	  HOLD_OUT=$(ECO_VERIFY)/hold_stages

# The count must fail on a copy of the ECO stage's log that reports one hold
# buffer more than the final DEF holds
ECO_HOLD_FAULT := $(ECO_VERIFY)/hold_stages/fault

eco-hold-stages-fails: $(ECO_FINAL) $(ECO_DEF) $(ECO_STAGE_LOG)
	@rm -rf $(ECO_HOLD_FAULT) && mkdir -p $(ECO_HOLD_FAULT)
	awk '/^ECO hold buffers: [0-9]+$$/ { $$4 = $$4 + 1; planted = 1 } { print } END { if (!planted) exit 1 }' \
	  $(ECO_STAGE_LOG) > $(ECO_HOLD_FAULT)/functional.log || \
	  { echo "eco-hold-stages-fails: no hold buffer count in $(ECO_STAGE_LOG)"; exit 1; }
	@if $(HOLD_COUNT) engine:eco=$(ENGINE_BUILD)/eco/$(ENGINE_DESIGN).def \
	    engine:functional=$(ECO_HOLD_FAULT)/functional.log engine:final=$(ECO_DEF) \
	    > $(ECO_HOLD_FAULT)/count.log 2>&1; then \
	  cat $(ECO_HOLD_FAULT)/count.log; echo "eco-hold-stages-fails: the count passed a wrong hold buffer count"; exit 1; fi
	@grep 'FAIL' $(ECO_HOLD_FAULT)/count.log
	@grep -q 'FAIL .*functional.log: [0-9]* hold buffers, but .* holds [0-9]* new eco_hold_' $(ECO_HOLD_FAULT)/count.log || \
	  { echo "eco-hold-stages-fails: no count fault named for the ECO stage"; exit 1; }
	@echo "eco-hold-stages-fails: the count failed on a wrong hold buffer count, as it must"
