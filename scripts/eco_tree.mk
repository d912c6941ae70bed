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
	python3 -c "import json; d = json.load(open('designs/fme_engine.json')); \
	  tree = '$(ECO_TREE)/'; \
	  d['files'] = [tree + f for f in d['files']]; \
	  d['bench']['files'] = [tree + f for f in d['bench']['files']]; \
	  d['model'] = tree + d['model']; \
	  json.dump(d, open('$@.new', 'w'), indent=2)"
	mv $@.new $@
