# ============================================================================
# Makefile : engine and tile builds, synthesis to hand-off views
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# Kit and flow platform, where the machine does not set them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/tile.mk
include flow/engine.mk
include tools/equivalence.mk
include scripts/gate_sims.mk
include scripts/layout_figures.mk
include scripts/flat_timing.mk
include scripts/port_budget.mk
include scripts/power.mk

FORCE:

# ============================================================================
# Verification
# ============================================================================
VERIFY_BUILD  := build/verify
SIGNOFF_JOBS  := 8
SIGNOFF_BUILD := build/signoff-ci

.PHONY: model-test bench xcheck lanes2 bench-fails gate-checks gate-checks-fails signoff-function early ci

# The clock period of each level is named once, in constraints/LEVEL.period.tcl,
# which the functional SDC sources and the bench runner and power windows
# read; the design descriptions carry it too (written by scripts/period.py
# --write) and must agree with it.
PERIOD_LEVELS := fme_tile fme_engine

.PHONY: periods-check periods-check-fails

periods-check:
	for level in $(PERIOD_LEVELS); do python3 scripts/period.py $$level --check || exit 1; done

# The check must fail on a copy of the top's description whose aclk period
# is changed, whatever value it holds
periods-check-fails:
	@mkdir -p $(VERIFY_BUILD)/periods
	python3 -c "import json; d = json.load(open('designs/fme_engine.json')); \
	  clock = [c for c in d['clocks'] if c['port'] == 'aclk'][0]; \
	  clock['period_ns'] = round(clock['period_ns'] * 1.1, 4); \
	  json.dump(d, open('$(VERIFY_BUILD)/periods/fme_engine.json', 'w'))"
	@if python3 scripts/period.py fme_engine --check --design $(VERIFY_BUILD)/periods/fme_engine.json \
	  > $(VERIFY_BUILD)/periods/check.log 2>&1; then \
	  echo "periods-check-fails: the check passed a changed aclk period"; exit 1; fi
	@cat $(VERIFY_BUILD)/periods/check.log
	@grep -q '^period: FAIL' $(VERIFY_BUILD)/periods/check.log
	@echo "periods-check-fails: the check failed on a changed period, as it must"

# Reference model self-tests
model-test:
	python3 -m unittest discover -s model

# Every bench run in the four-state simulator. A bench check compares with
# case equality, so an unknown value on a checked output fails the run.
bench xcheck:
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh designs/fme_engine.json $(VERIFY_BUILD)/bench

# The bench at two lanes, with the package rebuilt at LANES = 2
lanes2:
	@mkdir -p $(VERIFY_BUILD)/lanes2
	sed 's/localparam int LANES = 5;/localparam int LANES = 2;/' rtl/fme_pkg.sv > $(VERIFY_BUILD)/lanes2/fme_pkg.sv
	grep -q 'localparam int LANES = 2;' $(VERIFY_BUILD)/lanes2/fme_pkg.sv
	python3 -m unittest discover -s model -k Layout -k lanes
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh designs/fme_engine.json $(VERIFY_BUILD)/lanes2 \
	  $(VERIFY_BUILD)/lanes2/fme_pkg.sv

# The bench script must fail on a run that fails
bench-fails:
	@mkdir -p $(VERIFY_BUILD)/fails
	python3 -c "import json; d = json.load(open('designs/fme_engine.json')); \
	  d['bench']['plusargs'] = ['+test=no_such_run']; \
	  json.dump(d, open('$(VERIFY_BUILD)/fails/design.json', 'w'))"
	if SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(VERIFY_BUILD)/fails/design.json \
	  $(VERIFY_BUILD)/fails/bench > $(VERIFY_BUILD)/fails/bench.log 2>&1; then \
	  echo "bench script passed a failing run"; exit 1; fi
	grep -q '^FAIL  test=no_such_run' $(VERIFY_BUILD)/fails/bench.log
	@echo "bench script fails on a failing run, as it must"

# The bench with a probe in every tile and local register clock gate, held to
# the gate schedule in every run at 5 and at 2 lanes. The sign-off's bench may
# not reach inside the design, so the probes are added here alone.
GATE_BUILD := $(VERIFY_BUILD)/gates

gate-checks:
	@mkdir -p $(GATE_BUILD)
	python3 -c "import json; d = json.load(open('designs/fme_engine.json')); \
	  d['bench']['files'].append('tb/fme_tb_gates.sv'); \
	  json.dump(d, open('$(GATE_BUILD)/design.json', 'w'))"
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(GATE_BUILD)/design.json $(GATE_BUILD)/lanes5
	sed 's/localparam int LANES = 5;/localparam int LANES = 2;/' rtl/fme_pkg.sv > $(GATE_BUILD)/fme_pkg.sv
	grep -q 'localparam int LANES = 2;' $(GATE_BUILD)/fme_pkg.sv
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(GATE_BUILD)/design.json $(GATE_BUILD)/lanes2 \
	  $(GATE_BUILD)/fme_pkg.sv

# Each gate check must fail on a copy of the RTL with a fault planted:
# $(call gate_fault,NAME,FILE,SED,PLUSARGS,MESSAGE)
GATE_FAULTS := $(VERIFY_BUILD)/gate-faults

define gate_fault
	@mkdir -p $(GATE_FAULTS)/$(1)
	sed "$(3)" $(2) > $(GATE_FAULTS)/$(1)/$(notdir $(2))
	if cmp -s $(2) $(GATE_FAULTS)/$(1)/$(notdir $(2)); then echo "fault $(1) not planted"; exit 1; fi
	python3 -c "import json; d = json.load(open('designs/fme_engine.json')); \
	  d['files'] = ['$(GATE_FAULTS)/$(1)/$(notdir $(2))' if f == '$(2)' else f for f in d['files']]; \
	  d['bench']['files'].append('tb/fme_tb_gates.sv'); \
	  d['bench']['plusargs'] = ['$(4)']; \
	  json.dump(d, open('$(GATE_FAULTS)/$(1)/design.json', 'w'))"
	if SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(GATE_FAULTS)/$(1)/design.json \
	  $(GATE_FAULTS)/$(1)/bench > $(GATE_FAULTS)/$(1)/bench.log 2>&1; then \
	  echo "fault $(1) passed the gate checks"; exit 1; fi
	grep -q 'BENCH FAIL' $(GATE_FAULTS)/$(1)/bench/*.log
	grep '$(5)' $(GATE_FAULTS)/$(1)/bench/*.log
endef

# Faults and the failure that each must give
FAULT_CLOCK_ALWAYS := s/running\[tile\] <= beat\[tile\] .*;/running[tile] <= 1'b1;/
CATCH_CLOCK_ALWAYS := tile 0: clock running from cycle [0-9]*. with no translation in the 8 cycles after
FAULT_LAST_STEP    := s/last_t0  <= bc_last;/last_t0  <= 1'b1;/
CATCH_LAST_STEP    := tile 0: 1 local register writes in cycle [0-9]*. the last of local register 0. expected local register 1 in cycle
FAULT_SHORT_HOLD   := s/parameter int HOLD = 48/parameter int HOLD = 40/
CATCH_SHORT_HOLD   := tile 0: clock stopped in cycle [0-9]*. 8 cycles before its hold ends
FAULT_RENAMED      := s/u_tile_gate3 /u_tile_clock_gate3 /
CATCH_RENAMED      := bench: 0 probes on the clock gate of tile 3

gate-checks-fails:
	$(call gate_fault,clock_always,rtl/fme_tile_hold.sv,$(FAULT_CLOCK_ALWAYS),+test=registers,$(CATCH_CLOCK_ALWAYS))
	$(call gate_fault,last_step_always,rtl/fme_tile.sv,$(FAULT_LAST_STEP),+test=levels,$(CATCH_LAST_STEP))
	$(call gate_fault,short_hold,rtl/fme_tile_hold.sv,$(FAULT_SHORT_HOLD),+test=levels,$(CATCH_SHORT_HOLD))
	$(call gate_fault,gate_renamed,rtl/fme_engine.sv,$(FAULT_RENAMED),+test=registers,$(CATCH_RENAMED))
	@echo "every gate check fails on its fault, as it must"

# Sign-off checks that need only the sources, each level in a folder of its own.
# The top's configuration names the tile's final netlist as its gate model,
# which must exist even for these checks.
signoff-function: $(TILE_FINAL)
	signoff run signoff/fme_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_BUILD)/tile-function
	signoff run signoff/fme_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_BUILD)/engine-function

# Constraints and taps of each placed level
early: $(TILE_PLACED) $(ENGINE_PLACED)
	signoff run signoff/fme_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_BUILD)/place/$(TILE_DESIGN).def \
	  --out $(SIGNOFF_BUILD)/tile-early
	signoff run signoff/fme_engine.toml -j $(SIGNOFF_JOBS) --early $(ENGINE_BUILD)/place/$(ENGINE_DESIGN).def \
	  --out $(SIGNOFF_BUILD)/engine-early

# ============================================================================
# Own checks of the final layouts
# ============================================================================
.PHONY: own-checks own-checks-fails signoff

own-checks: routed-checks flat-timing scan-sim reset-x-sim layout-figures power-windows \
    port-budget hold-stages dropin-check

own-checks-fails: check-routed-fails flat-timing-fails scan-sim-fails reset-x-sim-fails \
    layout-figures-fails power-windows-fails port-budget-fails hold-stages-fails dropin-check-fails

# Every level to GDS, then the whole sign-off of each level, the own checks
# and equivalence. The two sign-offs and the checks can run side by side
# (make -j 3 signoff); SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_WHOLE_JOBS ?= 4

.PHONY: signoff-tile signoff-engine

signoff: signoff-tile signoff-engine own-checks equivalence

signoff-tile: tile
	signoff run signoff/fme_tile.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS)

signoff-engine: tile engine-final engine-abstract
	signoff run signoff/fme_engine.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty, netlist, SPEF of each corner and constraints of each
# mode with the port budgets resolved, for each level (scripts/handoff.mk)
include scripts/handoff.mk
include scripts/scan_enable.mk
include scripts/drc_windows.mk
include scripts/hold_stages.mk
include scripts/dropin.mk
include scripts/path_classes.mk

# ============================================================================
# Continuous integration
# ============================================================================
ci: periods-check periods-check-fails model-test bench-fails bench lanes2 gate-checks gate-checks-fails tile signoff-function engine-final floorplan-checks \
    check-floorplan-fails early own-checks own-checks-fails equivalence equivalence-fails \
    handoff handoff-sdc-check handoff-sdc-check-fails handoff-view-check handoff-view-check-fails handoff-release-fails \
    scan-enable-timing scan-enable-timing-fails

# ============================================================================
# Run records
# ============================================================================
# Small copies of the layout pictures for runs/, made from the built ones
RECORD_PICTURES := runs/pictures/fme_tile.place.png runs/pictures/fme_tile.final.png \
                   runs/pictures/fme_engine.place.png runs/pictures/fme_engine.final.png

.PHONY: record-pictures
record-pictures: $(RECORD_PICTURES)

runs/pictures/fme_tile.%.png: $(TILE_BUILD)/%/$(TILE_DESIGN).png
	@mkdir -p $(@D)
	convert $< -resize 600x -colors 32 PNG8:$@

runs/pictures/fme_engine.%.png: $(ENGINE_BUILD)/%/$(ENGINE_DESIGN).png
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 32 PNG8:$@
