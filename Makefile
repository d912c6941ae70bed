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
include scripts/power.mk

FORCE:

# ============================================================================
# Verification
# ============================================================================
VERIFY_BUILD  := build/verify
SIGNOFF_JOBS  := 8
SIGNOFF_BUILD := build/signoff-ci

.PHONY: model-test bench xcheck lanes2 bench-fails signoff-function early ci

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

own-checks: routed-checks flat-timing scan-sim reset-x-sim layout-figures power-windows

own-checks-fails: check-routed-fails flat-timing-fails scan-sim-fails reset-x-sim-fails \
    layout-figures-fails power-windows-fails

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

# ============================================================================
# Continuous integration
# ============================================================================
ci: model-test bench-fails bench lanes2 tile signoff-function engine-final floorplan-checks \
    check-floorplan-fails early own-checks own-checks-fails equivalence equivalence-fails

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
