# ============================================================================
# drc_windows.mk : union of the windows that sampled drc runs covered
# ============================================================================
# The top's drc check runs the deck on a sample of its windows, and each
# seed draws another sample. Each run is a sign-off run of the drc group
# alone, with its own output folder:
#
#   signoff run signoff/fme_engine.toml --only drc --seed N -j 4 \
#     --out build/drc/seed-N
#
# drc-windows then counts each run's windows and markers and their union,
# and fails unless every run passed on one GDS.

DRC_RUNS_DIR ?= build/drc
DRC_RUNS     ?= $(sort $(wildcard $(DRC_RUNS_DIR)/seed-*))
DRC_WINDOWS  := $(or $(PYTHON_EXE),python3) scripts/drc_windows.py --def $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).def

.PHONY: drc-windows drc-windows-fails

drc-windows:
	@test -n "$(DRC_RUNS)" || { echo "drc-windows: no runs in $(DRC_RUNS_DIR)"; exit 1; }
	$(DRC_WINDOWS) --json $(DRC_RUNS_DIR)/windows.json $(DRC_RUNS)

# The count must fail on a run whose window lost its report
drc-windows-fails:
	@test -n "$(DRC_RUNS)" || { echo "drc-windows-fails: no runs in $(DRC_RUNS_DIR)"; exit 1; }
	@rm -rf $(DRC_RUNS_DIR)/fault && mkdir -p $(DRC_RUNS_DIR)/fault
	@cp -r $(firstword $(DRC_RUNS)) $(DRC_RUNS_DIR)/fault/run
	@rm $$(ls $(DRC_RUNS_DIR)/fault/run/drc/window*.lyrdb | head -1)
	@if $(DRC_WINDOWS) $(DRC_RUNS_DIR)/fault/run; then \
	  echo "drc-windows-fails: the count passed a run with a missing window report"; exit 1; \
	else echo "drc-windows-fails: failed as it should"; fi
