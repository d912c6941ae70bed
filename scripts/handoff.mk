# ============================================================================
# handoff.mk : hand-off views of both levels and their check
# ============================================================================

HANDOFF_BUILD   := build/handoff
HANDOFF_CHECK   := build/handoff_check
HANDOFF_LOGS    := build/handoff_logs
HANDOFF_CPUS    ?= $(ENGINE_CPUS)
HANDOFF_THREADS ?= 3
HANDOFF_RUN     := taskset -c $(HANDOFF_CPUS)
HANDOFF_STA     := $(HANDOFF_RUN) sta

# $(call handoff_timing,LEVEL,ENVIRONMENT[,FOLDER,LOGS]) writes the level's
# resolved SDC, SPEF of each corner, Liberty list and clock insertion into
# its folder, by default $(HANDOFF_BUILD)
handoff_timing = $(2) THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) \
  HANDOFF_DIR=$(or $(3),$(HANDOFF_BUILD))/$(if $(filter tile,$(1)),$(TILE_DESIGN),$(ENGINE_DESIGN)) \
  $(HANDOFF_RUN) $(PNR_RUN) scripts/handoff_timing.tcl > $(or $(4),$(HANDOFF_LOGS))/$(1).log 2>&1

.PHONY: handoff handoff-sdc-check handoff-sdc-check-fails handoff-release-fails handoff-view-check \
  handoff-view-check-fails

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Layout, abstract, timing views, netlist, parasitics and constraints of each
# level, one folder a level, and the manifest of both. A release hand-off
# (HANDOFF_RELEASE=1) is refused before any view is written when a tracked
# file differs from the commit, and any other such hand-off is flagged as
# not a release in its manifest. A release's hand-off names it
# (HANDOFF_NAME="release 2.0").
HANDOFF_RELEASE  ?=
HANDOFF_NAME     ?=
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py $(if $(HANDOFF_RELEASE),--release) \
  --name "$(HANDOFF_NAME)" --goal handoff

handoff: tile engine-final engine-abstract
	$(HANDOFF_MANIFEST) --check $(HANDOFF_BUILD)
	@rm -rf $(HANDOFF_BUILD) && mkdir -p $(HANDOFF_BUILD)/$(TILE_DESIGN) $(HANDOFF_BUILD)/$(ENGINE_DESIGN) $(HANDOFF_LOGS)
	cp $(TILE_GDS) $(TILE_BUILD)/final/$(TILE_DESIGN).v $(TILE_VIEWS) $(HANDOFF_BUILD)/$(TILE_DESIGN)/
	cp $(ENGINE_GDS) $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v $(ENGINE_VIEWS) $(HANDOFF_BUILD)/$(ENGINE_DESIGN)/
	$(call handoff_timing,tile,$(TILE_ENV))
	$(call handoff_timing,engine,$(ENGINE_TIMED_ENV))
	$(HANDOFF_MANIFEST) $(HANDOFF_BUILD)

# ----------------------------------------------------------------------------
# Constraints in sta against the flow's report
# ----------------------------------------------------------------------------
handoff_check = python3 scripts/handoff_check.py --handoff $(HANDOFF_BUILD) --build build \
  --sta "$(HANDOFF_STA)" --threads $(HANDOFF_THREADS) --out $(1) $(2)

handoff-sdc-check:
	$(call handoff_check,$(HANDOFF_CHECK),--part sdc)

# The check must fail on a copy of the tile's functional SDC in which the
# input budget of bc_valid is doubled from whatever it holds, on the
# project's own SDC, which sources the sign-off's helper, and on a shift copy
# for OpenSTA with a false path that the shift SDC does not hold. Each run
# reads an empty pending list, so that no listed miss can hide its fault.
HANDOFF_FAILS      := $(HANDOFF_CHECK)/fails
HANDOFF_BAD_SDC    := $(HANDOFF_FAILS)/$(TILE_DESIGN).func.sdc
HANDOFF_BAD_SHIFT  := $(HANDOFF_FAILS)/$(TILE_DESIGN).shift.sta.sdc
HANDOFF_NO_PENDING := $(HANDOFF_FAILS)/pending

handoff-sdc-check-fails:
	@mkdir -p $(HANDOFF_FAILS)
	: > $(HANDOFF_NO_PENDING)
	awk '/^set_input_delay [0-9.]+ .* -max .*\[get_ports \{bc_valid\}\]$$/ \
	  { sub(/^set_input_delay [0-9.]+ /, sprintf("set_input_delay %.4f ", 2 * $$2)) } { print }' \
	  $(HANDOFF_BUILD)/$(TILE_DESIGN)/$(TILE_DESIGN).func.sdc > $(HANDOFF_BAD_SDC)
	@test "$$(diff $(HANDOFF_BUILD)/$(TILE_DESIGN)/$(TILE_DESIGN).func.sdc $(HANDOFF_BAD_SDC) | grep -c '^>')" = 1 || \
	  { echo "handoff-sdc-check-fails: the copy does not change exactly one budget"; exit 1; }
	@if $(call handoff_check,$(HANDOFF_FAILS),--part sdc --level $(TILE_DESIGN) --mode func \
	  --sdc $(TILE_DESIGN).func=$(HANDOFF_BAD_SDC) --pending $(HANDOFF_NO_PENDING)) > $(HANDOFF_FAILS)/check.log 2>&1; then \
	  cat $(HANDOFF_FAILS)/check.log; echo "handoff-sdc-check-fails: the check passed a changed budget"; exit 1; fi
	@grep -E '^(PASS|FAIL|OPEN)' $(HANDOFF_FAILS)/check.log
	@grep -q '^FAIL $(TILE_DESIGN) func setup: ' $(HANDOFF_FAILS)/check.log || \
	  { echo "handoff-sdc-check-fails: no setup fault named for the changed budget"; exit 1; }
	@if $(call handoff_check,$(HANDOFF_FAILS)/source,--part sdc --level $(TILE_DESIGN) --mode func \
	  --sdc $(TILE_DESIGN).func=$(TILE_SDC) --pending $(HANDOFF_NO_PENDING)) > $(HANDOFF_FAILS)/source.log 2>&1; then \
	  cat $(HANDOFF_FAILS)/source.log; echo "handoff-sdc-check-fails: the check passed an SDC that sources a file"; exit 1; fi
	@grep -E '^FAIL' $(HANDOFF_FAILS)/source.log
	@grep -q '^FAIL $(TILE_DESIGN) func plain: .*sources a file' $(HANDOFF_FAILS)/source.log || \
	  { echo "handoff-sdc-check-fails: no fault named for the sourced file"; exit 1; }
	{ cat $(HANDOFF_BUILD)/$(TILE_DESIGN)/$(TILE_DESIGN).shift.sta.sdc; \
	  echo 'set_false_path -from [get_ports {scan_in[0]}]'; } > $(HANDOFF_BAD_SHIFT)
	@if $(call handoff_check,$(HANDOFF_FAILS)/copy,--part sdc --level $(TILE_DESIGN) --mode shift \
	  --sdc $(TILE_DESIGN).shift=$(HANDOFF_BAD_SHIFT) --pending $(HANDOFF_NO_PENDING)) > $(HANDOFF_FAILS)/copy.log 2>&1; then \
	  cat $(HANDOFF_FAILS)/copy.log; echo "handoff-sdc-check-fails: the check passed a shift copy with a false path"; exit 1; fi
	@grep -E '^FAIL' $(HANDOFF_FAILS)/copy.log
	@grep -q '^FAIL $(TILE_DESIGN) shift copy: .*line not in $(TILE_DESIGN).shift.sdc: set_false_path' $(HANDOFF_FAILS)/copy.log || \
	  { echo "handoff-sdc-check-fails: no fault named for the false path"; exit 1; }
	@echo "handoff-sdc-check-fails: the check failed on all three bad inputs, as it must"

# ----------------------------------------------------------------------------
# Timing views against their abstracts
# ----------------------------------------------------------------------------
# Every input of each Liberty view but a clock needs a setup and a hold arc,
# and every output a delay arc (scripts/handoff_check.py, part views).
# HANDOFF_VIEWS names another folder laid out as the hand-off.
HANDOFF_VIEWS     ?= $(HANDOFF_BUILD)
HANDOFF_VIEW_FAILS := $(HANDOFF_CHECK)/view-fails
handoff_view_check = python3 scripts/handoff_check.py --part views --handoff $(HANDOFF_VIEWS) $(1)

handoff-view-check:
	$(call handoff_view_check)

# The check must fail on a copy of the top's SS view whose scan_in[0] has
# lost its setup arc, as a false path in the view's constraints would make it.
# It reads an empty pending list, so that no listed miss can hide the fault.
HANDOFF_BAD_VIEW := $(HANDOFF_VIEW_FAILS)/$(ENGINE_DESIGN).SS.lib
HANDOFF_VIEW_PIN := scan_in[0]

handoff-view-check-fails:
	@mkdir -p $(HANDOFF_VIEW_FAILS)
	: > $(HANDOFF_VIEW_FAILS)/pending
	awk -v pin='pin("$(HANDOFF_VIEW_PIN)")' ' \
	  /^ *(pin|bus)\(/ { inside = index($$0, pin) > 0 } \
	  inside && !held && /^ *timing\(\) *\{/ { held = $$0 "\n"; depth = 1; next } \
	  held { held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (depth == 0) { if (held !~ /timing_type : setup_/) printf "%s", held; else inside = 0; held = "" } next } \
	  { print }' $(HANDOFF_VIEWS)/$(ENGINE_DESIGN)/$(ENGINE_DESIGN).SS.lib > $(HANDOFF_BAD_VIEW)
	@test $$(( $$(grep -c 'timing_type : setup_' $(HANDOFF_VIEWS)/$(ENGINE_DESIGN)/$(ENGINE_DESIGN).SS.lib) \
	  - $$(grep -c 'timing_type : setup_' $(HANDOFF_BAD_VIEW)) )) -eq 1 || \
	  { echo "handoff-view-check-fails: the copy does not lose exactly one setup arc"; exit 1; }
	@if $(call handoff_view_check,--level $(ENGINE_DESIGN) --lib $(ENGINE_DESIGN).SS=$(HANDOFF_BAD_VIEW) \
	  --pending $(HANDOFF_VIEW_FAILS)/pending) > $(HANDOFF_VIEW_FAILS)/check.log 2>&1; then \
	  cat $(HANDOFF_VIEW_FAILS)/check.log; echo "handoff-view-check-fails: the check passed a view without a setup arc"; exit 1; fi
	@grep -E '^(PASS|FAIL|OPEN)' $(HANDOFF_VIEW_FAILS)/check.log
	@grep -qF 'FAIL $(ENGINE_DESIGN) SS view: $(ENGINE_DESIGN).SS.lib: inputs without a setup arc (1): $(HANDOFF_VIEW_PIN)' \
	  $(HANDOFF_VIEW_FAILS)/check.log || \
	  { echo "handoff-view-check-fails: no setup fault named for $(HANDOFF_VIEW_PIN)"; exit 1; }
	@echo "handoff-view-check-fails: the check failed on the view without a setup arc, as it must"

# The release refusal must pass a clone of the commit and fail on the same
# clone with one tracked file changed
HANDOFF_CLONE := $(HANDOFF_FAILS)/repository

handoff-release-fails:
	@mkdir -p $(HANDOFF_FAILS) && rm -rf $(HANDOFF_CLONE)
	git clone --quiet . $(HANDOFF_CLONE)
	python3 scripts/handoff_manifest.py --release --check --repository $(HANDOFF_CLONE) $(HANDOFF_BUILD)
	echo >> $(HANDOFF_CLONE)/README.rst
	@if python3 scripts/handoff_manifest.py --release --check --repository $(HANDOFF_CLONE) $(HANDOFF_BUILD) \
	  > $(HANDOFF_FAILS)/release.log 2>&1; then \
	  cat $(HANDOFF_FAILS)/release.log; echo "handoff-release-fails: a changed tree passed as a release"; exit 1; fi
	@cat $(HANDOFF_FAILS)/release.log
	@grep -q '^FAIL manifest: a release hand-off needs every tracked file as committed' $(HANDOFF_FAILS)/release.log || \
	  { echo "handoff-release-fails: no refusal named"; exit 1; }
	@rm -rf $(HANDOFF_CLONE)
	@echo "handoff-release-fails: the release refusal failed on a changed tree, as it must"

# ----------------------------------------------------------------------------
# Measured tables of the integration notes
# ----------------------------------------------------------------------------
.PHONY: integration-tables

integration-tables:
	python3 scripts/integration_tables.py doc/integration.rst $(HANDOFF_BUILD) build
