# ============================================================================
# power.mk : idle against full-load standard-cell power
# ============================================================================

include tools/power_sim.mk

POWER_BUILD     ?= build/power
POWER_CPUS      ?= 0-3
POWER_THREADS   := 4
POWER_LIMIT     := 0.15
POWER_COVERAGE  := 0.90
# The clock period of both windows' runs, from the one file that names it
POWER_PERIOD_NS := $(shell python3 scripts/period.py fme_engine --ns)
$(if $(POWER_PERIOD_NS),,$(error power.mk: no period from constraints/fme_engine.period.tcl))
POWER_SCOPE     := fme_tb.dut
POWER_TILE      := u_tile0
POWER_SCRIPT    := scripts/power_windows.py
POWER_RUN       := taskset -c $(POWER_CPUS)

# Final views of both levels, from engine-final and tile-final
POWER_ENGINE_NETLIST := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v
POWER_ENGINE_SPEF    := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).spef
POWER_TILE_NETLIST   := $(TILE_BUILD)/final/$(TILE_DESIGN).v
POWER_TILE_SPEF      := $(TILE_BUILD)/final/$(TILE_DESIGN).spef
POWER_NETLISTS       := $(POWER_ENGINE_NETLIST) $(POWER_TILE_NETLIST)

.PHONY: power-windows power-windows-fails

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models only its RVT cells. Each model is copied once for every
# threshold in the netlists, under the cell names of that threshold.
POWER_MODELS    := $(POWER_BUILD)/models
POWER_KIT_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_VTS       := L SL

$(POWER_MODELS)/models.f:
	@mkdir -p $(@D)
	rm -f $(@D)/*.v
	for vt in $(POWER_VTS); do \
	  for model in $(POWER_KIT_MODEL)/asap7sc7p5t_*_RVT_TT_*.v; do \
	    name=$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${name/RVT/$$vt}; \
	  done; \
	done
	ls $(@D)/*.v > $@

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# The RTL run of the workload gives the bounds of both windows, and every
# gate-level run must print the same figures.
POWER_WINDOWS := $(POWER_BUILD)/windows.sh

$(POWER_WINDOWS): designs/fme_engine.json constraints/fme_engine.period.tcl $(wildcard rtl/*.sv) tb/fme_tb.sv tb/fme_tb_model_pkg.sv $(POWER_SCRIPT)
	@mkdir -p $(POWER_BUILD)/rtl
	python3 -c "import json; d = json.load(open('designs/fme_engine.json')); \
	  d['bench']['plusargs'] = ['+test=workload']; \
	  json.dump(d, open('$(POWER_BUILD)/rtl/design.json', 'w'))"
	SIM_RUN="$(SIM_RUN)" $(POWER_RUN) scripts/bench_runs.sh $(POWER_BUILD)/rtl/design.json $(POWER_BUILD)/rtl
	python3 $(POWER_SCRIPT) windows $(POWER_BUILD)/rtl/test=workload.log $@

# ----------------------------------------------------------------------------
# Gate-level activity
# ----------------------------------------------------------------------------
# Both windows come from the workload run on the final netlists, each tile
# as its own final netlist. The full-load run stops at its window's end, and
# the idle run goes on to the bench's end, which must pass. A third run holds
# the clock gates open through the idle window, as the bad input of the fails
# target.
POWER_SIM         := $(POWER_BUILD)/sim
POWER_BENCH       := tb/models/fakeram_256x128.sv tb/fme_tb_model_pkg.sv tb/fme_tb.sv
POWER_BENCH_FILES := rtl/fme_pkg.sv $(POWER_NETLISTS) $(POWER_BENCH)

$(POWER_SIM)/files.f: $(POWER_MODELS)/models.f
	@mkdir -p $(@D)
	{ printf '%s\n' rtl/fme_pkg.sv $(POWER_NETLISTS); cat $<; printf '%s\n' $(POWER_BENCH); } > $@

# The output stream's gates stay as they are: held open through the idle
# window they put unknown words on the port, which stops the bench.
$(POWER_SIM)/gates_open.sv: $(POWER_WINDOWS) $(POWER_NETLISTS)
	@mkdir -p $(@D)
	. $(POWER_WINDOWS); python3 $(POWER_SCRIPT) gates --out $@ --top $(ENGINE_DESIGN) \
	  --prefix $(POWER_SCOPE) --from-ps $$idle_from_ps --keep '^u_output_stream\.' $(POWER_NETLISTS)

# $(call power_window_sim,NAME,TOPS,FROM,PLUSARGS,EXTRA_FILES,CHECK_OPTIONS)
define power_window_sim
$(POWER_SIM)/$(1).saif: $(POWER_WINDOWS) $(POWER_SIM)/files.f $(POWER_BENCH_FILES) $(5)
	rm -f $$@
	. $(POWER_WINDOWS); $(POWER_RUN) $$(call power_sim_run,$(2),$$@,$(POWER_SCOPE),$$$$$(3),$(POWER_THREADS)) \
	  -f $(POWER_SIM)/files.f $(5) +test=workload +period_ns=$(POWER_PERIOD_NS) $(4) > $(POWER_SIM)/$(1).log 2>&1
	python3 $(POWER_SCRIPT) figures $(POWER_SIM)/$(1).log $(POWER_WINDOWS) $(6)
	test -s $$@
endef

$(eval $(call power_window_sim,full,fme_tb power_window_end,load_from_ps,+power_end_ps=$$$$load_to_ps,\
  tb/power/power_window_end.sv,))
$(eval $(call power_window_sim,idle,fme_tb,idle_from_ps,,,--pass))
$(eval $(call power_window_sim,gates_open,fme_tb power_gates_open,idle_from_ps,,$(POWER_SIM)/gates_open.sv,--pass))

# The simulator records each net once, in the module that declares it, and
# power reads the activity of cell pins. These files give it for every pin.
$(POWER_SIM)/%.pins.saif: $(POWER_SIM)/%.saif $(POWER_NETLISTS) $(POWER_SCRIPT)
	$(POWER_RUN) python3 $(POWER_SCRIPT) pins --saif $< --out $@ --top $(ENGINE_DESIGN) \
	  --scope $(POWER_SCOPE) $(POWER_NETLISTS) > $(POWER_SIM)/$*.pins.log
	cat $(POWER_SIM)/$*.pins.log

# ----------------------------------------------------------------------------
# Power by level and window
# ----------------------------------------------------------------------------
POWER_ENV = POWER_THREADS=$(POWER_THREADS) POWER_TILE=$(POWER_TILE) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
  POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_ENGINE_NETLIST=$(POWER_ENGINE_NETLIST) \
  POWER_ENGINE_SPEF=$(POWER_ENGINE_SPEF) \
  POWER_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
POWER_INPUTS := scripts/power_windows.tcl flow/common/kit.tcl $(POWER_NETLISTS) \
  $(POWER_ENGINE_SPEF) $(POWER_TILE_SPEF) constraints/fme_engine.func.sdc constraints/fme_tile.func.sdc \
  constraints/fme_engine.period.tcl constraints/fme_tile.period.tcl

$(POWER_BUILD)/engine/%/power.json: $(POWER_SIM)/%.pins.saif $(POWER_INPUTS)
	@mkdir -p $(@D)
	$(POWER_ENV) POWER_LEVEL=engine POWER_OUT=$(@D) POWER_SAIF=$< POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  $(POWER_RUN) $(PNR_RUN) scripts/power_windows.tcl > $(@D)/power.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(@D)/power.log; exit 1; }

$(POWER_BUILD)/tile/%/power.json: $(POWER_SIM)/%.pins.saif $(POWER_INPUTS)
	@mkdir -p $(@D)
	$(POWER_ENV) POWER_LEVEL=tile POWER_OUT=$(@D) POWER_SAIF=$< \
	  POWER_SCOPE=$(subst .,/,$(POWER_SCOPE))/$(POWER_TILE) \
	  $(POWER_RUN) $(PNR_RUN) scripts/power_windows.tcl > $(@D)/power.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(@D)/power.log; exit 1; }

.PRECIOUS: $(POWER_SIM)/%.pins.saif $(POWER_BUILD)/engine/%/power.json $(POWER_BUILD)/tile/%/power.json

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Idle standard-cell power must stay within 15% of full load at each level,
# with at least 90% of the pins annotated from the run in both windows.
power_verdict = python3 $(POWER_SCRIPT) verdict --limit $(POWER_LIMIT) --min-coverage $(POWER_COVERAGE) \
  --tile $(POWER_TILE) \
  tile=$(POWER_BUILD)/tile/$(1),$(POWER_BUILD)/tile/full \
  engine=$(POWER_BUILD)/engine/$(1),$(POWER_BUILD)/engine/full

power-windows: $(foreach level,tile engine,$(foreach window,idle full,$(POWER_BUILD)/$(level)/$(window)/power.json))
	@. $(POWER_WINDOWS); echo "full load $$(( (load_to_ps - load_from_ps) / 1000 )) ns," \
	  "idle $$(( (idle_to_ps - idle_from_ps) / 1000 )) ns of the workload run"
	@$(call power_verdict,idle)

# The same check on the idle window with the clock gates held open must fail
# at both levels on the limit, with the pins still annotated. The bench
# passes that run, because the gates held open change no result.
power-windows-fails: $(foreach level,tile engine,$(foreach window,gates_open full,$(POWER_BUILD)/$(level)/$(window)/power.json))
	@if $(call power_verdict,gates_open) > $(POWER_BUILD)/fails.log 2>&1; then \
	  cat $(POWER_BUILD)/fails.log; echo "power-windows-fails: the check passed open clock gates"; exit 1; fi
	@cat $(POWER_BUILD)/fails.log
	@grep -q '^FAIL tile: idle standard-cell power' $(POWER_BUILD)/fails.log && \
	  grep -q '^FAIL engine: idle standard-cell power' $(POWER_BUILD)/fails.log || \
	  { echo "power-windows-fails: the limit did not fail at both levels"; exit 1; }
	@! grep -q 'pins (.*below' $(POWER_BUILD)/fails.log || \
	  { echo "power-windows-fails: the activity was not read"; exit 1; }
	@echo "power-windows-fails: the check failed on open clock gates, as it must"
