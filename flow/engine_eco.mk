# ============================================================================
# engine_eco.mk : release 1.2 functional ECO on the release 1.1 top
# ============================================================================

# The ECO starts from the top's final database of release 1.1 and writes
# its own final folder, views and GDS beside it. The tile is not changed.
ECO_START     := $(ENGINE_FINAL)
ECO_STAGE     := $(ECO_BUILD)/functional/$(ENGINE_DESIGN).odb
ECO_FINAL     := $(ECO_BUILD)/final/$(ENGINE_DESIGN).odb
ECO_GDS       := $(ECO_BUILD)/final/$(ENGINE_DESIGN).gds
ECO_LAYOUT    := $(ECO_BUILD)/final/$(ENGINE_DESIGN).png
ECO_SYNTH_NETLIST   := $(ECO_BUILD)/synth/$(ENGINE_DESIGN).v
ECO_VIEW_DIR  := $(ECO_BUILD)/views
ECO_VIEWS     := $(ECO_VIEW_DIR)/$(ENGINE_DESIGN).lef \
                 $(foreach corner,SS TT FF,$(ECO_VIEW_DIR)/$(ENGINE_DESIGN).$(corner).lib)
ECO_RTL        = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(ENGINE_RTL))
ECO_ENV       := $(ENGINE_TIMED_ENV) BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START)

.PHONY: eco-synth eco-layout eco-final eco-abstract

eco-synth:    $(ECO_SYNTH_NETLIST)
eco-layout:   $(ECO_STAGE)
eco-final:    $(ECO_FINAL) $(ECO_GDS) $(ECO_LAYOUT)
eco-abstract: $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The layout change is written by hand (flow/engine/undefined_op.tcl). This
# netlist is the reference that the sign-off's equivalence check compares
# the ECO's final netlist with.
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_TREE)/designs/fme_engine.json $(ENGINE_TILE_LIB) FORCE
	$(call engine_stamp,$(SYNTH_SCRIPT) flow/common/kit.tcl flow/common/reports.tcl $(ECO_RTL) \
	  $(ENGINE_SDC) $(ENGINE_SRAM_LIB) $(ENGINE_TILE_LIB))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha256
	rm -f $@
	SYNTH_MACRO_LIBS="$(ENGINE_SRAM_LIB) $(ENGINE_TILE_LIB)" SYNTH_BLACKBOXES=$(TILE_DESIGN) \
	  $(ENGINE_RUN) $(SYNTH_RUN) $(ENGINE_DESIGN) $(@D) $(ENGINE_SDC) $(ENGINE_THREADS) \
	  $(ECO_RTL) > $(@D)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Functional ECO stage
# ----------------------------------------------------------------------------
ECO_STAGE_INPUTS := flow/engine/undefined_op.tcl $(ENGINE_COMMON) $(ENGINE_TIMED) $(ENGINE_SDC) $(ECO_START)

$(ECO_BUILD)/functional/inputs.sha256: $(ECO_START) FORCE
	$(call engine_stamp,$(ECO_STAGE_INPUTS))

$(ECO_STAGE): $(ECO_BUILD)/functional/inputs.sha256
	rm -f $@
	$(ECO_ENV) ROUTE_THREADS=$(ENGINE_ROUTE_THREADS) taskset -c $(ENGINE_ROUTE_CPUS) \
	  $(PNR_RUN) flow/engine/undefined_op.tcl > $(@D)/functional.log 2>&1

# The stage also writes the final database, netlist, parasitics, DEF and
# report, its log, the router's markers and the boxes of what it changed
$(ECO_FINAL) $(ECO_BUILD)/final/$(ENGINE_DESIGN).v $(ECO_BUILD)/final/$(ENGINE_DESIGN).spef \
  $(ECO_BUILD)/final/$(ENGINE_DESIGN).def $(ECO_BUILD)/final/$(ENGINE_DESIGN).final.rpt \
  $(ECO_BUILD)/functional/functional.log $(ECO_BUILD)/functional/$(ENGINE_DESIGN).drc.rpt \
  $(ECO_BUILD)/functional/changed.txt: $(ECO_STAGE) ;

# ----------------------------------------------------------------------------
# GDS, picture and views, as for release 1.1
# ----------------------------------------------------------------------------
$(ECO_BUILD)/final/gds.sha256: $(ECO_FINAL) $(TILE_GDS) FORCE
	$(call engine_stamp,flow/engine/gds_merge.py $(ECO_BUILD)/final/$(ENGINE_DESIGN).def $(TILE_GDS) $(ENGINE_LEFS))

$(ECO_GDS): $(ECO_BUILD)/final/gds.sha256
	rm -f $@
	$(ENGINE_RUN) klayout -zz -r flow/engine/gds_merge.py \
	  -rd def_in=$(ECO_BUILD)/final/$(ENGINE_DESIGN).def -rd gds_out=$@ \
	  -rd tech=$(ENGINE_KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(ENGINE_KIT_LEF)" \
	  -rd cell_gds="$(ENGINE_KIT_GDS) $(TILE_GDS)" -rd black_boxes=$(ENGINE_SRAM_MASTER) \
	  > $(@D)/gds.log 2>&1

$(ECO_BUILD)/final/picture.sha256: $(ECO_FINAL) FORCE
	$(call engine_stamp,flow/engine/picture.tcl flow/common/kit.tcl $(ECO_BUILD)/final/$(ENGINE_DESIGN).def)

$(ECO_LAYOUT): $(ECO_BUILD)/final/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final/$(ENGINE_DESIGN).def PICTURE=$@ \
	  PICTURE_LEFS="$(ENGINE_LEFS)" $(ENGINE_RUN) openroad -no_splash -exit flow/engine/picture.tcl \
	  > $(@D)/picture.log 2>&1

$(ECO_VIEW_DIR)/inputs.sha256: $(ECO_FINAL) FORCE
	$(call engine_stamp,flow/engine/abstract.tcl $(ENGINE_COMMON) $(ENGINE_SDC) $(ENGINE_TILE_VIEWS) $(ECO_FINAL))

$(ECO_VIEW_DIR)/$(ENGINE_DESIGN).%.lib: $(ECO_VIEW_DIR)/inputs.sha256
	rm -f $@
	$(ENGINE_ENV) BUILD_DIR=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEW_DIR) VIEW_CORNER=$* $(ENGINE_RUN) \
	  $(PNR_RUN) flow/engine/abstract.tcl > $(@D)/abstract.$*.log 2>&1

$(ECO_VIEW_DIR)/$(ENGINE_DESIGN).lef: $(ECO_VIEW_DIR)/$(ENGINE_DESIGN).SS.lib
