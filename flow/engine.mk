# ============================================================================
# engine.mk : engine top level, synthesis through GDS
# ============================================================================

ENGINE_DESIGN   := fme_engine
ENGINE_BUILD    := build/engine
ENGINE_THREADS  := 4
ENGINE_CPUS     ?= 8-11
ENGINE_SDC      := constraints/$(ENGINE_DESIGN).func.sdc
ENGINE_SDC_INPUTS := $(ENGINE_SDC) constraints/$(ENGINE_DESIGN).period.tcl
ENGINE_SHIFT_SDC := constraints/$(ENGINE_DESIGN).shift.sdc

# Every RTL file but those of the tile alone, the package first
ENGINE_RTL := rtl/fme_pkg.sv rtl/fme_clock_gate.sv \
  $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))

ENGINE_NETLIST   := $(ENGINE_BUILD)/synth/$(ENGINE_DESIGN).v
ENGINE_FLOORPLAN := $(ENGINE_BUILD)/floorplan/$(ENGINE_DESIGN).odb
ENGINE_PLACED    := $(ENGINE_BUILD)/place/$(ENGINE_DESIGN).odb
ENGINE_PICTURE   := $(ENGINE_BUILD)/place/$(ENGINE_DESIGN).png
ENGINE_CTS       := $(ENGINE_BUILD)/cts/$(ENGINE_DESIGN).odb
ENGINE_ROUTED    := $(ENGINE_BUILD)/route/$(ENGINE_DESIGN).odb
ENGINE_ECO       := $(ENGINE_BUILD)/eco/$(ENGINE_DESIGN).odb
ENGINE_FINAL     := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).odb
ENGINE_GDS       := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).gds
ENGINE_LAYOUT    := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).png
ENGINE_VIEW_DIR  := $(ENGINE_BUILD)/views
ENGINE_VIEWS     := $(ENGINE_VIEW_DIR)/$(ENGINE_DESIGN).lef \
                    $(foreach corner,SS TT FF,$(ENGINE_VIEW_DIR)/$(ENGINE_DESIGN).$(corner).lib)

# Macro views: the tile's from its flow, the SRAM's from the kit
ENGINE_TILE_LEF  := $(TILE_VIEW_DIR)/$(TILE_DESIGN).lef
ENGINE_TILE_LIB  := $(TILE_VIEW_DIR)/$(TILE_DESIGN).SS.lib
ENGINE_SRAM_MASTER := fakeram_256x128
ENGINE_SRAM_LEF  := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
ENGINE_SRAM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ENGINE_LEFS      := $(ENGINE_SRAM_LEF) $(ENGINE_TILE_LEF)

ENGINE_COMMON := $(PNR_HOOKS) flow/common/kit.tcl flow/common/libraries.tcl flow/common/reports.tcl \
  flow/engine/settings.tcl
ENGINE_RUN    := taskset -c $(ENGINE_CPUS)
ENGINE_ENV    := BUILD_DIR=$(ENGINE_BUILD) THREADS=$(ENGINE_THREADS) ENGINE_SDC=$(ENGINE_SDC) \
  TILE_LEF=$(ENGINE_TILE_LEF) TILE_LIB=$(ENGINE_TILE_LIB)

# Timed stages read every corner's tile view, the shift constraints and the
# clock arrival at the tile's port registers from the tile's final run
ENGINE_TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE_VIEW_DIR)/$(TILE_DESIGN).$(corner).lib)
ENGINE_TILE_PORTS := $(TILE_BUILD)/final/$(TILE_DESIGN).ports.rpt
ENGINE_TIMED      := flow/engine/scenes.tcl flow/engine/stage_reports.tcl flow/common/port_clock.tcl \
  $(ENGINE_SHIFT_SDC) $(ENGINE_TILE_VIEWS) $(ENGINE_TILE_PORTS)
ENGINE_TIMED_ENV  := $(ENGINE_ENV) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC) TILE_VIEWS=$(TILE_VIEW_DIR) \
  TILE_PORT_CLOCK=$(ENGINE_TILE_PORTS)

# Detailed routing takes eight threads on its own cores
ENGINE_ROUTE_THREADS ?= 8
ENGINE_ROUTE_CPUS    ?= 4-11

# Each stage restarts from the saved result of the stage before, and is redone
# only when the content of an input changes. Its stamp holds the inputs'
# SHA-256 sums and the tool versions, and is rewritten only when these differ.
define engine_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: engine engine-synth engine-floorplan engine-place engine-cts engine-route engine-eco engine-final \
  engine-abstract engine-check engine-clean

engine: engine-final engine-check

engine-synth:     $(ENGINE_NETLIST)
engine-floorplan: $(ENGINE_FLOORPLAN)
engine-place:     $(ENGINE_PLACED) $(ENGINE_PICTURE)
engine-cts:       $(ENGINE_CTS)
engine-route:     $(ENGINE_ROUTED)
engine-eco:       $(ENGINE_ECO)
engine-final:     $(ENGINE_FINAL) $(ENGINE_GDS) $(ENGINE_LAYOUT)
engine-abstract:  $(ENGINE_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The SRAMs and the tile enter by their slow-corner views, and the tile stays
# a black box.
ENGINE_SYNTH_INPUTS := $(SYNTH_SCRIPT) flow/common/kit.tcl flow/common/reports.tcl \
  $(ENGINE_RTL) $(ENGINE_SDC_INPUTS) $(ENGINE_SRAM_LIB) $(ENGINE_TILE_LIB)

$(ENGINE_BUILD)/synth/inputs.sha256: $(ENGINE_TILE_LIB) FORCE
	$(call engine_stamp,$(ENGINE_SYNTH_INPUTS))

$(ENGINE_NETLIST): $(ENGINE_BUILD)/synth/inputs.sha256
	rm -f $@
	SYNTH_LEVEL=engine SYNTH_MACRO_LIBS="$(ENGINE_SRAM_LIB) $(ENGINE_TILE_LIB)" SYNTH_BLACKBOXES=$(TILE_DESIGN) \
	  $(ENGINE_RUN) $(SYNTH_RUN) $(ENGINE_DESIGN) $(@D) $(ENGINE_SDC) $(ENGINE_THREADS) \
	  $(ENGINE_RTL) > $(@D)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, power grid and scan flops
# ----------------------------------------------------------------------------
ENGINE_FLOORPLAN_INPUTS := flow/engine/floorplan.tcl flow/engine/pdn.tcl flow/common/scan_swap.tcl constraints/fme_engine.pins.txt \
  $(ENGINE_COMMON) $(ENGINE_SDC_INPUTS) $(ENGINE_NETLIST) $(ENGINE_TILE_LEF) $(ENGINE_TILE_LIB)

$(ENGINE_BUILD)/floorplan/inputs.sha256: $(ENGINE_NETLIST) $(ENGINE_TILE_LEF) FORCE
	$(call engine_stamp,$(ENGINE_FLOORPLAN_INPUTS))

$(ENGINE_FLOORPLAN): $(ENGINE_BUILD)/floorplan/inputs.sha256
	rm -f $@
	$(ENGINE_ENV) $(ENGINE_RUN) $(PNR_RUN) flow/engine/floorplan.tcl > $(@D)/floorplan.log 2>&1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
ENGINE_PLACE_INPUTS := flow/engine/place.tcl flow/engine/scan_stitch.tcl $(ENGINE_COMMON) $(ENGINE_SDC_INPUTS) \
  $(ENGINE_FLOORPLAN) $(ENGINE_TILE_LIB)

$(ENGINE_BUILD)/place/inputs.sha256: $(ENGINE_FLOORPLAN) FORCE
	$(call engine_stamp,$(ENGINE_PLACE_INPUTS))

$(ENGINE_PLACED): $(ENGINE_BUILD)/place/inputs.sha256
	rm -f $@
	$(ENGINE_ENV) $(ENGINE_RUN) $(PNR_RUN) flow/engine/place.tcl > $(@D)/place.log 2>&1

# The picture is drawn by OpenROAD from the DEF
$(ENGINE_BUILD)/place/picture.sha256: $(ENGINE_PLACED) FORCE
	$(call engine_stamp,flow/engine/picture.tcl flow/common/kit.tcl $(ENGINE_BUILD)/place/$(ENGINE_DESIGN).def)

$(ENGINE_PICTURE): $(ENGINE_BUILD)/place/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_BUILD)/place/$(ENGINE_DESIGN).def PICTURE=$@ \
	  PICTURE_LEFS="$(ENGINE_LEFS)" $(ENGINE_RUN) openroad -no_splash -exit flow/engine/picture.tcl \
	  > $(@D)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# The tree builder reads copies of the tile's views whose clock tree path
# arcs hold the mean arrival at the tile's port registers
ENGINE_CTS_INPUTS := flow/engine/cts.tcl flow/engine/feeder_gates.tcl flow/engine/tile_insertion.tcl flow/common/scan_reorder.tcl $(ENGINE_COMMON) $(ENGINE_TIMED) \
  $(ENGINE_SDC_INPUTS) $(ENGINE_PLACED)
ENGINE_CTS_TILE_VIEWS := $(ENGINE_BUILD)/cts/tile_views

$(ENGINE_BUILD)/cts/inputs.sha256: $(ENGINE_PLACED) $(ENGINE_TILE_VIEWS) FORCE
	$(call engine_stamp,$(ENGINE_CTS_INPUTS))

$(ENGINE_CTS): $(ENGINE_BUILD)/cts/inputs.sha256
	rm -f $@
	tclsh flow/engine/tile_insertion.tcl $(TILE_VIEW_DIR) $(ENGINE_TILE_PORTS) $(ENGINE_CTS_TILE_VIEWS) \
	  > $(@D)/tile_insertion.log 2>&1
	$(ENGINE_TIMED_ENV) TILE_VIEWS=$(ENGINE_CTS_TILE_VIEWS) $(ENGINE_RUN) $(PNR_RUN) flow/engine/cts.tcl \
	  > $(@D)/cts.log 2>&1

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------
ENGINE_ROUTE_INPUTS := flow/engine/route.tcl $(ENGINE_COMMON) $(ENGINE_TIMED) $(ENGINE_SDC_INPUTS) $(ENGINE_CTS)

$(ENGINE_BUILD)/route/inputs.sha256: $(ENGINE_CTS) FORCE
	$(call engine_stamp,$(ENGINE_ROUTE_INPUTS))

$(ENGINE_ROUTED): $(ENGINE_BUILD)/route/inputs.sha256
	rm -f $@
	$(ENGINE_TIMED_ENV) ROUTE_THREADS=$(ENGINE_ROUTE_THREADS) taskset -c $(ENGINE_ROUTE_CPUS) \
	  $(PNR_RUN) flow/engine/route.tcl > $(@D)/route.log 2>&1

# ----------------------------------------------------------------------------
# Repair and scripted edits on the routed database
# ----------------------------------------------------------------------------
ENGINE_ECO_INPUTS := flow/engine/eco.tcl $(ENGINE_COMMON) $(ENGINE_TIMED) $(ENGINE_SDC_INPUTS) $(ENGINE_ROUTED) \
  $(sort $(wildcard eco/engine/*.tcl))

$(ENGINE_BUILD)/eco/inputs.sha256: $(ENGINE_ROUTED) FORCE
	$(call engine_stamp,$(ENGINE_ECO_INPUTS))

$(ENGINE_ECO): $(ENGINE_BUILD)/eco/inputs.sha256
	rm -f $@
	$(ENGINE_TIMED_ENV) ROUTE_THREADS=$(ENGINE_ROUTE_THREADS) taskset -c $(ENGINE_ROUTE_CPUS) \
	  $(PNR_RUN) flow/engine/eco.tcl > $(@D)/eco.log 2>&1

# ----------------------------------------------------------------------------
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
ENGINE_FINAL_INPUTS := flow/engine/final.tcl $(ENGINE_COMMON) $(ENGINE_TIMED) $(ENGINE_SDC_INPUTS) $(ENGINE_ECO)

$(ENGINE_BUILD)/final/inputs.sha256: $(ENGINE_ECO) FORCE
	$(call engine_stamp,$(ENGINE_FINAL_INPUTS))

$(ENGINE_FINAL): $(ENGINE_BUILD)/final/inputs.sha256
	rm -f $@
	$(ENGINE_TIMED_ENV) $(ENGINE_RUN) $(PNR_RUN) flow/engine/final.tcl > $(@D)/final.log 2>&1

# The final stage also writes the netlist, parasitics and DEF that the own
# checks and the hand-off read, so a clean build finds a rule for each
$(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).spef \
  $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).def: $(ENGINE_FINAL) ;

# The DEF is streamed with the kit's cell layouts and the tile's GDS. The
# kit ships no layout of the SRAM, which is drawn from its LEF view.
ENGINE_KIT_DIR := $(FLOW_HOME)/platforms/asap7
ENGINE_KIT_LEF := $(ENGINE_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L SL,$(ENGINE_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(ENGINE_LEFS)
ENGINE_KIT_GDS := $(foreach vt,L SL,$(ENGINE_KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_GDS_INPUTS := flow/engine/gds_merge.py $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).def $(TILE_GDS) $(ENGINE_LEFS)

$(ENGINE_BUILD)/final/gds.sha256: $(ENGINE_FINAL) $(TILE_GDS) FORCE
	$(call engine_stamp,$(ENGINE_GDS_INPUTS))

$(ENGINE_GDS): $(ENGINE_BUILD)/final/gds.sha256
	rm -f $@
	$(ENGINE_RUN) klayout -zz -r flow/engine/gds_merge.py \
	  -rd def_in=$(ENGINE_BUILD)/final/$(ENGINE_DESIGN).def -rd gds_out=$@ \
	  -rd tech=$(ENGINE_KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(ENGINE_KIT_LEF)" \
	  -rd cell_gds="$(ENGINE_KIT_GDS) $(TILE_GDS)" -rd black_boxes=$(ENGINE_SRAM_MASTER) \
	  > $(@D)/gds.log 2>&1

# Routed picture, drawn by OpenROAD from the DEF
$(ENGINE_BUILD)/final/picture.sha256: $(ENGINE_FINAL) FORCE
	$(call engine_stamp,flow/engine/picture.tcl flow/common/kit.tcl $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).def)

$(ENGINE_LAYOUT): $(ENGINE_BUILD)/final/picture.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_BUILD)/final/$(ENGINE_DESIGN).def PICTURE=$@ \
	  PICTURE_LEFS="$(ENGINE_LEFS)" $(ENGINE_RUN) openroad -no_splash -exit flow/engine/picture.tcl \
	  > $(@D)/picture.log 2>&1

engine-clean:
	rm -rf $(ENGINE_BUILD)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of both levels
# ----------------------------------------------------------------------------
# $(call floorplan_check,LEVEL,DEF,MACRO_LEFS,SETTINGS,LOG) runs the check
# into its log. The targets print its verdict lines and return its status.
ENGINE_CHECKS := $(ENGINE_BUILD)/checks

floorplan_check = $(ENGINE_RUN) env CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
  CHECK_SETTINGS=$(4) openroad -no_splash -exit flow/check_floorplan.tcl > $(5) 2>&1
floorplan_verdict = grep -E '^(PASS|FAIL|OPEN|[0-9]+ passed)' $(1)

.PHONY: floorplan-checks tile-check check-floorplan-fails

floorplan-checks: tile-check engine-check

engine-check: $(ENGINE_PLACED)
	@mkdir -p $(ENGINE_CHECKS)
	@$(call floorplan_check,engine,$(ENGINE_BUILD)/place/$(ENGINE_DESIGN).def,$(ENGINE_LEFS),flow/engine/settings.tcl,$(ENGINE_CHECKS)/engine.log); \
	  status=$$?; $(call floorplan_verdict,$(ENGINE_CHECKS)/engine.log); exit $$status

tile-check: $(TILE_PLACED)
	@mkdir -p $(ENGINE_CHECKS)
	@$(call floorplan_check,tile,$(TILE_BUILD)/place/$(TILE_DESIGN).def,,flow/tile/settings.tcl,$(ENGINE_CHECKS)/tile.log); \
	  status=$$?; $(call floorplan_verdict,$(ENGINE_CHECKS)/tile.log); exit $$status

# The check must fail on a copy of the placed top with opstore1 turned by 90
# degrees (R90 is W in a DEF): this target succeeds only if the check exits
# non-zero and names that SRAM's orientation.
ENGINE_TURNED_DEF := $(ENGINE_CHECKS)/turned.def

check-floorplan-fails: $(ENGINE_PLACED)
	@mkdir -p $(ENGINE_CHECKS)
	sed -E '/^ *- opstore1\.u_ram fakeram_256x128 /s/\) (N|S|FN|FS) ;/) W ;/' \
	  $(ENGINE_BUILD)/place/$(ENGINE_DESIGN).def > $(ENGINE_TURNED_DEF)
	@grep -q '^ *- opstore1\.u_ram fakeram_256x128 .*) W ;' $(ENGINE_TURNED_DEF) || \
	  { echo "check-floorplan-fails: opstore1 is not turned in the copy"; exit 1; }
	@if $(call floorplan_check,engine,$(ENGINE_TURNED_DEF),$(ENGINE_LEFS),flow/engine/settings.tcl,$(ENGINE_CHECKS)/turned.log); then \
	  $(call floorplan_verdict,$(ENGINE_CHECKS)/turned.log); \
	  echo "check-floorplan-fails: the check passed a turned SRAM"; exit 1; fi
	@$(call floorplan_verdict,$(ENGINE_CHECKS)/turned.log); \
	  grep -q '^FAIL macro orientations: .*opstore1\.u_ram R90' $(ENGINE_CHECKS)/turned.log || \
	  { echo "check-floorplan-fails: the orientation fault of opstore1 is missing"; exit 1; }
	@echo "check-floorplan-fails: the check failed on the turned SRAM, as it must"

# ----------------------------------------------------------------------------
# Hand-off views for the chip: abstract and one timing view a corner
# ----------------------------------------------------------------------------
ENGINE_VIEW_INPUTS := flow/engine/abstract.tcl $(ENGINE_COMMON) $(ENGINE_SDC_INPUTS) $(ENGINE_TILE_VIEWS) $(ENGINE_FINAL)

$(ENGINE_VIEW_DIR)/inputs.sha256: $(ENGINE_FINAL) FORCE
	$(call engine_stamp,$(ENGINE_VIEW_INPUTS))

$(ENGINE_VIEW_DIR)/$(ENGINE_DESIGN).%.lib: $(ENGINE_VIEW_DIR)/inputs.sha256
	rm -f $@
	$(ENGINE_ENV) TILE_VIEWS=$(TILE_VIEW_DIR) VIEW_CORNER=$* $(ENGINE_RUN) $(PNR_RUN) flow/engine/abstract.tcl \
	  > $(@D)/abstract.$*.log 2>&1

$(ENGINE_VIEW_DIR)/$(ENGINE_DESIGN).lef: $(ENGINE_VIEW_DIR)/$(ENGINE_DESIGN).SS.lib

# ----------------------------------------------------------------------------
# Routed levels against router DRC and slack
# ----------------------------------------------------------------------------
.PHONY: routed-checks check-routed-fails

# Top's routing logs in the order they ran, its last DRC report and its
# final folder
ROUTED_ENGINE_FINAL := $(ENGINE_FINAL)
ROUTED_ENGINE_LOGS  := $(ENGINE_BUILD)/route/route.log $(ENGINE_BUILD)/eco/eco.log
ROUTED_ENGINE_DRC   := $(ENGINE_BUILD)/eco/$(ENGINE_DESIGN).drc.rpt
ROUTED_ENGINE_DIR   := $(ENGINE_BUILD)/final

routed-checks: $(TILE_FINAL) $(ROUTED_ENGINE_FINAL)
	python3 flow/check_routed.py $(TILE_DESIGN) $(TILE_BUILD) signoff/pending
	python3 flow/check_routed.py $(ENGINE_DESIGN) $(ENGINE_BUILD) signoff/pending \
	  $(foreach log,$(ROUTED_ENGINE_LOGS),--log $(log)) --drc-report $(ROUTED_ENGINE_DRC) \
	  --final-dir $(ROUTED_ENGINE_DIR)

# The check must fail on a copy of the routed tile's results with one router
# marker added and the slow corner's setup WNS set to -12.0 ps, whatever the
# report held. It reads an empty pending list, so that no listed miss can
# turn the planted faults into open ones.
ROUTED_BAD        := $(ENGINE_CHECKS)/routed-bad
ROUTED_NO_PENDING := $(ROUTED_BAD)/pending

check-routed-fails: $(TILE_FINAL)
	@mkdir -p $(ROUTED_BAD)/route $(ROUTED_BAD)/eco $(ROUTED_BAD)/final
	: > $(ROUTED_NO_PENDING)
	cp $(TILE_BUILD)/route/route.log $(ROUTED_BAD)/route/
	cp $(TILE_BUILD)/eco/eco.log $(ROUTED_BAD)/eco/
	{ cat $(TILE_BUILD)/eco/$(TILE_DESIGN).drc.rpt; \
	  printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M2\n'; } \
	  > $(ROUTED_BAD)/eco/$(TILE_DESIGN).drc.rpt
	sed -E 's/^(  SS +)-?[0-9.]+ /\1-12.0 /' $(TILE_BUILD)/final/$(TILE_DESIGN).final.rpt \
	  > $(ROUTED_BAD)/final/$(TILE_DESIGN).final.rpt
	@test $$(grep -cE '^  SS +-12\.0 ' $(ROUTED_BAD)/final/$(TILE_DESIGN).final.rpt) -eq 1 || \
	  { echo "check-routed-fails: the copy does not hold one SS row with a setup WNS of -12.0"; exit 1; }
	@if python3 flow/check_routed.py $(TILE_DESIGN) $(ROUTED_BAD) $(ROUTED_NO_PENDING) > $(ROUTED_BAD)/check.log; then \
	  cat $(ROUTED_BAD)/check.log; echo "check-routed-fails: the check passed a bad layout"; exit 1; fi
	@grep -E '^FAIL' $(ROUTED_BAD)/check.log
	@grep -q '^FAIL fme_tile router DRC' $(ROUTED_BAD)/check.log && \
	  grep -q '^FAIL fme_tile setup SS: WNS -12.0 ps' $(ROUTED_BAD)/check.log || \
	  { echo "check-routed-fails: a planted fault is missing"; exit 1; }
	@echo "check-routed-fails: the check failed on the planted faults, as it must"
