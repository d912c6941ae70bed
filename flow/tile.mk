# ============================================================================
# tile.mk : contraction tile, synthesis through hand-off views
# ============================================================================

TILE_DESIGN   := fme_tile
TILE_BUILD    := build/tile
TILE_THREADS  := 4
TILE_SDC      := constraints/$(TILE_DESIGN).func.sdc
TILE_SDC_INPUTS := $(TILE_SDC) constraints/$(TILE_DESIGN).period.tcl

TILE_RTL := \
  rtl/fme_pkg.sv \
  rtl/fme_clock_gate.sv \
  rtl/fme_carry_save_adder.sv \
  rtl/fme_lane_multiplier.sv \
  rtl/fme_reduction_tree.sv \
  rtl/fme_accumulator.sv \
  rtl/fme_local_registers.sv \
  rtl/fme_writeback.sv \
  rtl/fme_tile.sv

TILE_NETLIST   := $(TILE_BUILD)/synth/$(TILE_DESIGN).v
TILE_FLOORPLAN := $(TILE_BUILD)/floorplan/$(TILE_DESIGN).odb
TILE_PLACED    := $(TILE_BUILD)/place/$(TILE_DESIGN).odb
TILE_PICTURE   := $(TILE_BUILD)/place/$(TILE_DESIGN).png
TILE_CTS       := $(TILE_BUILD)/cts/$(TILE_DESIGN).odb
TILE_ROUTED    := $(TILE_BUILD)/route/$(TILE_DESIGN).odb
TILE_ECO       := $(TILE_BUILD)/eco/$(TILE_DESIGN).odb
TILE_FINAL     := $(TILE_BUILD)/final/$(TILE_DESIGN).odb
TILE_GDS       := $(TILE_BUILD)/final/$(TILE_DESIGN).gds
TILE_LAYOUT    := $(TILE_BUILD)/final/$(TILE_DESIGN).png
TILE_VIEW_DIR  := $(TILE_BUILD)/views
TILE_VIEWS     := $(TILE_VIEW_DIR)/$(TILE_DESIGN).lef \
                  $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/$(TILE_DESIGN).$(corner).lib)

TILE_COMMON := $(PNR_HOOKS) flow/common/kit.tcl flow/common/libraries.tcl flow/common/reports.tcl flow/tile/settings.tcl
TILE_TIMED  := flow/tile/scenes.tcl flow/tile/stage_reports.tcl flow/common/port_clock.tcl \
               constraints/$(TILE_DESIGN).shift.sdc
TILE_ENV    := BUILD_DIR=$(TILE_BUILD) THREADS=$(TILE_THREADS)

# Each stage restarts from the saved result of the stage before, and is redone
# only when the content of an input changes, whatever the files' dates. Its
# stamp holds the inputs' SHA-256 sums and the tool versions, and is rewritten
# only when these differ from the last run.
define tile_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-abstract tile-clean

tile: tile-final tile-abstract

tile-synth:     $(TILE_NETLIST)
tile-floorplan: $(TILE_FLOORPLAN)
tile-place:     $(TILE_PLACED) $(TILE_PICTURE)
tile-cts:       $(TILE_CTS)
tile-route:     $(TILE_ROUTED)
tile-eco:       $(TILE_ECO)
tile-final:     $(TILE_FINAL) $(TILE_GDS) $(TILE_LAYOUT)
tile-abstract:  $(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TILE_SYNTH_INPUTS := $(SYNTH_SCRIPT) flow/common/kit.tcl flow/common/reports.tcl $(TILE_RTL) $(TILE_SDC_INPUTS)

$(TILE_BUILD)/synth/inputs.sha256: FORCE
	$(call tile_stamp,$(TILE_SYNTH_INPUTS))

$(TILE_NETLIST): $(TILE_BUILD)/synth/inputs.sha256
	rm -f $@
	$(SYNTH_RUN) $(TILE_DESIGN) $(@D) $(TILE_SDC) $(TILE_THREADS) $(TILE_RTL) > $(@D)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan, ports, taps, power grid and scan flops
# ----------------------------------------------------------------------------
TILE_FLOORPLAN_INPUTS := flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/common/scan_swap.tcl \
  $(TILE_COMMON) $(TILE_SDC_INPUTS) $(TILE_NETLIST)

$(TILE_BUILD)/floorplan/inputs.sha256: $(TILE_NETLIST) FORCE
	$(call tile_stamp,$(TILE_FLOORPLAN_INPUTS))

$(TILE_FLOORPLAN): $(TILE_BUILD)/floorplan/inputs.sha256
	rm -f $@
	$(TILE_ENV) $(PNR_RUN) flow/tile/floorplan.tcl > $(@D)/floorplan.log 2>&1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TILE_PLACE_INPUTS := flow/tile/place.tcl flow/common/scan_stitch.tcl $(TILE_COMMON) $(TILE_SDC_INPUTS) $(TILE_FLOORPLAN)

$(TILE_BUILD)/place/inputs.sha256: $(TILE_FLOORPLAN) FORCE
	$(call tile_stamp,$(TILE_PLACE_INPUTS))

$(TILE_PLACED): $(TILE_BUILD)/place/inputs.sha256
	rm -f $@
	$(TILE_ENV) $(PNR_RUN) flow/tile/place.tcl > $(@D)/place.log 2>&1

# The picture is drawn by OpenROAD from the DEF
$(TILE_BUILD)/place/picture.sha256: $(TILE_PLACED) FORCE
	$(call tile_stamp,flow/common/picture.tcl flow/common/kit.tcl $(TILE_BUILD)/place/$(TILE_DESIGN).def)

$(TILE_PICTURE): $(TILE_BUILD)/place/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/place/$(TILE_DESIGN).def PICTURE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
TILE_CTS_INPUTS := flow/tile/cts.tcl flow/common/scan_reorder.tcl $(TILE_COMMON) $(TILE_TIMED) $(TILE_SDC_INPUTS) $(TILE_PLACED)

$(TILE_BUILD)/cts/inputs.sha256: $(TILE_PLACED) FORCE
	$(call tile_stamp,$(TILE_CTS_INPUTS))

$(TILE_CTS): $(TILE_BUILD)/cts/inputs.sha256
	rm -f $@
	$(TILE_ENV) $(PNR_RUN) flow/tile/cts.tcl > $(@D)/cts.log 2>&1

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
TILE_ROUTE_INPUTS := flow/tile/route.tcl $(TILE_COMMON) $(TILE_TIMED) $(TILE_SDC_INPUTS) $(TILE_CTS)

$(TILE_BUILD)/route/inputs.sha256: $(TILE_CTS) FORCE
	$(call tile_stamp,$(TILE_ROUTE_INPUTS))

$(TILE_ROUTED): $(TILE_BUILD)/route/inputs.sha256
	rm -f $@
	$(TILE_ENV) $(PNR_RUN) flow/tile/route.tcl > $(@D)/route.log 2>&1

# ----------------------------------------------------------------------------
# Repair and scripted edits on the routed database
# ----------------------------------------------------------------------------
TILE_ECO_INPUTS := flow/tile/eco.tcl $(TILE_COMMON) $(TILE_TIMED) $(TILE_SDC_INPUTS) $(TILE_ROUTED) \
  $(sort $(wildcard eco/tile/*.tcl))

$(TILE_BUILD)/eco/inputs.sha256: $(TILE_ROUTED) FORCE
	$(call tile_stamp,$(TILE_ECO_INPUTS))

$(TILE_ECO): $(TILE_BUILD)/eco/inputs.sha256
	rm -f $@
	$(TILE_ENV) ROUTE_THREADS=$(TILE_THREADS) $(PNR_RUN) flow/tile/eco.tcl > $(@D)/eco.log 2>&1

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
TILE_FINAL_INPUTS := flow/tile/final.tcl $(TILE_COMMON) $(TILE_TIMED) $(TILE_SDC_INPUTS) $(TILE_ECO)

$(TILE_BUILD)/final/inputs.sha256: $(TILE_ECO) FORCE
	$(call tile_stamp,$(TILE_FINAL_INPUTS))

$(TILE_FINAL): $(TILE_BUILD)/final/inputs.sha256
	rm -f $@
	$(TILE_ENV) $(PNR_RUN) flow/tile/final.tcl > $(@D)/final.log 2>&1

# The final stage also writes the netlist, parasitics and DEF that the own
# checks and the hand-off read, so a clean build finds a rule for each
$(TILE_BUILD)/final/$(TILE_DESIGN).v $(TILE_BUILD)/final/$(TILE_DESIGN).spef \
  $(TILE_BUILD)/final/$(TILE_DESIGN).def: $(TILE_FINAL) ;

# The DEF is streamed with the kit's cell layouts, each LEF by its full path
TILE_KIT_DIR := $(FLOW_HOME)/platforms/asap7
TILE_KIT_LEF := $(TILE_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL,$(TILE_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_KIT_GDS := $(foreach vt,L SL,$(TILE_KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/final/gds.sha256: $(TILE_FINAL) FORCE
	$(call tile_stamp,flow/common/gds_merge.py $(TILE_BUILD)/final/$(TILE_DESIGN).def)

$(TILE_GDS): $(TILE_BUILD)/final/gds.sha256
	rm -f $@
	klayout -zz -r flow/common/gds_merge.py \
	  -rd def_in=$(TILE_BUILD)/final/$(TILE_DESIGN).def -rd gds_out=$@ \
	  -rd tech=$(TILE_KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(TILE_KIT_LEF)" -rd cell_gds="$(TILE_KIT_GDS)" \
	  > $(@D)/gds.log 2>&1

# Routed picture, drawn by OpenROAD from the DEF
$(TILE_BUILD)/final/picture.sha256: $(TILE_FINAL) FORCE
	$(call tile_stamp,flow/common/picture.tcl flow/common/kit.tcl $(TILE_BUILD)/final/$(TILE_DESIGN).def)

$(TILE_LAYOUT): $(TILE_BUILD)/final/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_BUILD)/final/$(TILE_DESIGN).def PICTURE=$@ \
	  openroad -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views for the top: abstract and one timing view a corner
# ----------------------------------------------------------------------------
TILE_VIEW_INPUTS := flow/tile/abstract.tcl $(TILE_COMMON) $(TILE_SDC_INPUTS) $(TILE_FINAL)

$(TILE_VIEW_DIR)/inputs.sha256: $(TILE_FINAL) FORCE
	$(call tile_stamp,$(TILE_VIEW_INPUTS))

$(TILE_VIEW_DIR)/$(TILE_DESIGN).%.lib: $(TILE_VIEW_DIR)/inputs.sha256
	rm -f $@
	$(TILE_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/tile/abstract.tcl > $(@D)/abstract.$*.log 2>&1

$(TILE_VIEW_DIR)/$(TILE_DESIGN).lef: $(TILE_VIEW_DIR)/$(TILE_DESIGN).SS.lib

tile-clean:
	rm -rf $(TILE_BUILD)
