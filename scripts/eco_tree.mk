# ============================================================================
# eco_tree.mk : patched copy of the sources for release 1.2
# ============================================================================

# The functional ECO of release 1.2 changes the RTL, the testbench and the
# model by the patches in eco/undefined_op. They are applied to a copy of
# the tree in the ECO's build folder, never to rtl/, tb/ or model/.
ECO_NAME    := undefined_op
ECO_BUILD   := build/engine_eco1
ECO_TREE    := $(ECO_BUILD)/tree
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED  := rtl tb model tests designs

# Sources that the patches may touch, and the patches themselves
ECO_TREE_INPUTS := $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py tests/cases/*)) \
  designs/fme_engine.json

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/designs/fme_engine.json

$(ECO_BUILD)/tree.sha256: FORCE
	$(call engine_stamp,$(ECO_TREE_INPUTS))

# The copy's design description names the copy's files, so that the
# sign-off and the simulator read the patched sources
$(ECO_TREE)/designs/fme_engine.json: $(ECO_BUILD)/tree.sha256
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c "import json; d = json.load(open('$(ECO_TREE)/designs/fme_engine.json')); \
	  tree = '$(ECO_TREE)/'; \
	  d['files'] = [tree + f for f in d['files']]; \
	  d['bench']['files'] = [tree + f for f in d['bench']['files']]; \
	  d['model'] = tree + d['model']; \
	  json.dump(d, open('$@.new', 'w'), indent=2)"
	mv $@.new $@

# ============================================================================
# Model and bench of release 1.2
# ============================================================================
ECO_VERIFY := build/verify/eco

# The design description lists the new sequences as the one run illegal, since
# the sign-off takes at most twelve runs; each also runs under its own name
ECO_RUN       := illegal
ECO_SEQUENCES := illegal_ops illegal_clear illegal_irq illegal_traffic illegal_core_reset illegal_axil_reset \
                 revision

.PHONY: eco-model-test eco-bench eco-lanes2 eco-bench-fails

eco-model-test: eco-tree
	python3 -m unittest discover -s $(ECO_TREE)/model

# Every bench run of the patched copy in the four-state simulator
eco-bench: eco-tree
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(ECO_TREE)/designs/fme_engine.json $(ECO_VERIFY)/bench

# The same at two lanes, with the copy's package rebuilt at LANES = 2
eco-lanes2: eco-tree
	@mkdir -p $(ECO_VERIFY)/lanes2
	sed 's/localparam int LANES = 5;/localparam int LANES = 2;/' $(ECO_TREE)/rtl/fme_pkg.sv > $(ECO_VERIFY)/lanes2/fme_pkg.sv
	grep -q 'localparam int LANES = 2;' $(ECO_VERIFY)/lanes2/fme_pkg.sv
	python3 -c "import json; d = json.load(open('$(ECO_TREE)/designs/fme_engine.json')); \
	  package = '$(ECO_TREE)/rtl/fme_pkg.sv'; \
	  assert package in d['files'], 'no package in the copy'; \
	  d['files'] = ['$(ECO_VERIFY)/lanes2/fme_pkg.sv' if f == package else f for f in d['files']]; \
	  json.dump(d, open('$(ECO_VERIFY)/lanes2/design.json', 'w'))"
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(ECO_VERIFY)/lanes2/design.json $(ECO_VERIFY)/lanes2/bench

# The new run and each of its sequences on the RTL of release 1.1: a second
# copy takes every patch but the RTL's, and each must end in a bench failure
ECO_UNPATCHED := $(ECO_BUILD)/unpatched

eco-bench-fails: eco-tree
	rm -rf $(ECO_UNPATCHED) && mkdir -p $(ECO_UNPATCHED)/tree
	cp -r $(ECO_COPIED) $(ECO_UNPATCHED)/tree/
	for patch in $(filter-out %/rtl.patch,$(ECO_PATCHES)); do \
	  patch -d $(ECO_UNPATCHED)/tree -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c "import json; d = json.load(open('$(ECO_UNPATCHED)/tree/designs/fme_engine.json')); \
	  tree = '$(ECO_UNPATCHED)/tree/'; \
	  assert '+test=$(ECO_RUN)' in d['bench']['plusargs'], 'run $(ECO_RUN) not in the design description'; \
	  runs = ['+test=' + name for name in '$(ECO_RUN) $(ECO_SEQUENCES)'.split()]; \
	  d['files'] = [tree + f for f in d['files']]; \
	  d['bench']['files'] = [tree + f for f in d['bench']['files']]; \
	  d['bench']['plusargs'] = runs; \
	  json.dump(d, open('$(ECO_UNPATCHED)/design.json', 'w'))"
	SIM_RUN="$(SIM_RUN)" scripts/bench_runs.sh $(ECO_UNPATCHED)/design.json $(ECO_UNPATCHED)/bench \
	  > $(ECO_UNPATCHED)/bench.log 2>&1 || true
	cat $(ECO_UNPATCHED)/bench.log
	@for name in $(ECO_RUN) $(ECO_SEQUENCES); do \
	  grep -q "^FAIL  test=$$name " $(ECO_UNPATCHED)/bench.log || { echo "run $$name passed on release 1.1"; exit 1; }; \
	  grep -q 'BENCH FAIL' $(ECO_UNPATCHED)/bench/test=$$name.log || { echo "run $$name did not reach a bench check"; exit 1; }; \
	  echo "$$name fails on release 1.1: $$(grep -B1 -m1 'BENCH FAIL' $(ECO_UNPATCHED)/bench/test=$$name.log | head -n 1)"; \
	done
	@echo "the new run and each of its sequences fail on the RTL of release 1.1, as they must"
