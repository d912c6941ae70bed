# ============================================================================
# flat_timing.mk : flat timing of the top with its tile netlists
# ============================================================================

FLAT_BUILD          := build/flat_timing
FLAT_ENGINE_FINAL   := $(ENGINE_FINAL)
FLAT_ENGINE_NETLIST := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v
FLAT_ENGINE_SPEF    := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).spef
FLAT_TILE_NETLIST   := $(TILE_BUILD)/final/$(TILE_DESIGN).v
FLAT_TILE_SPEF      := $(TILE_BUILD)/final/$(TILE_DESIGN).spef
FLAT_TILE_REPORT    := $(TILE_BUILD)/final/$(TILE_DESIGN).final.rpt
FLAT_REFERENCE      := $(FLAT_BUILD)/reference.txt
FLAT_SDC_DIR        := $(FLAT_BUILD)/sdc
FLAT_MODES          := func=$(FLAT_SDC_DIR)/$(ENGINE_DESIGN).func.sdc shift=$(FLAT_SDC_DIR)/$(ENGINE_DESIGN).shift.sdc
FLAT_CORNERS        := SS FF
FLAT_THREADS        := 4

# $(call flat_timing,OUT,MODES,CORNERS,EXTRA) runs every session and judges them
flat_timing = python3 scripts/flat_timing.py --run "$(PNR_RUN)" --out $(1) \
  --engine-netlist $(FLAT_ENGINE_NETLIST) --engine-spef $(FLAT_ENGINE_SPEF) \
  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) --tile-report $(FLAT_TILE_REPORT) \
  $(foreach mode,$(2),--mode $(mode)) --corners $(3) --threads $(FLAT_THREADS) $(4)

.PHONY: flat-timing flat-timing-fails

flat-timing: $(FLAT_ENGINE_FINAL) $(TILE_FINAL) $(FLAT_REFERENCE)
	$(call flat_timing,$(FLAT_BUILD),$(FLAT_MODES),$(FLAT_CORNERS))

# The top's budgets count from the register nearest the mean clock arrival.
# Read flat, that mean would also take in the tiles' registers and pick
# another register (13.7 ps earlier at SS in the build of 5d911e6), so the
# flat sessions read copies of the constraints that name the reference pins
# of the top's own reading, with the tiles as views.
$(FLAT_REFERENCE): scripts/flat_reference.tcl $(FLAT_ENGINE_FINAL) $(ENGINE_SDC) $(ENGINE_SHIFT_SDC)
	@mkdir -p $(FLAT_SDC_DIR)
	$(ENGINE_TIMED_ENV) FLAT_DATABASE=$(FLAT_ENGINE_FINAL) FLAT_REFERENCE=$@ $(ENGINE_RUN) $(PNR_RUN) scripts/flat_reference.tcl \
	  > $(FLAT_BUILD)/reference.log 2>&1 || { tail -5 $(FLAT_BUILD)/reference.log; exit 1; }
	python3 scripts/flat_sdc.py --reference $@ \
	  func=$(ENGINE_SDC)=$(FLAT_SDC_DIR)/$(ENGINE_DESIGN).func.sdc \
	  shift=$(ENGINE_SHIFT_SDC)=$(FLAT_SDC_DIR)/$(ENGINE_DESIGN).shift.sdc

# The check must fail on two bad inputs, each timed in functional mode at SS
# alone: u_tile5 given the first half of the tile's SPEF, cut at a net, and
# the functional constraints with clk at half its period. The copy halves
# whatever argument the create_clock line of clk gives -period, so it
# follows the period file. Both runs read an empty pending list, so that no
# listed miss can hide the planted faults.
FLAT_FAILS      := $(FLAT_BUILD)/fails
FLAT_HALF_SPEF  := $(FLAT_FAILS)/$(TILE_DESIGN).half.spef
FLAT_FAST_SDC   := $(FLAT_FAILS)/$(ENGINE_DESIGN).fast.sdc
FLAT_NO_PENDING := $(FLAT_FAILS)/pending
FLAT_CLK_LINE   := ^[[:space:]]*create_clock .*-name +clk( |$$)

flat-timing-fails: $(FLAT_ENGINE_FINAL) $(TILE_FINAL)
	@mkdir -p $(FLAT_FAILS)
	: > $(FLAT_NO_PENDING)
	awk -v half=$$(($$(wc -l < $(FLAT_TILE_SPEF)) / 2)) 'NR > half && /^\*D_NET/ { exit } { print }' \
	  $(FLAT_TILE_SPEF) > $(FLAT_HALF_SPEF)
	@if $(call flat_timing,$(FLAT_FAILS)/spef,func=$(ENGINE_SDC),SS,--instance-spef u_tile5=$(FLAT_HALF_SPEF) \
	  --pending $(FLAT_NO_PENDING)) > $(FLAT_FAILS)/spef.log 2>&1; then \
	  echo "flat-timing-fails: the check passed u_tile5 with half its SPEF"; exit 1; fi
	@grep -E '^FAIL annotation func SS: .*u_tile5 [1-9]' $(FLAT_FAILS)/spef.log || \
	  { echo "flat-timing-fails: no annotation fault named for u_tile5"; exit 1; }
	@if grep -E '^FAIL annotation .*u_tile[0-46-7] ' $(FLAT_FAILS)/spef.log; then \
	  echo "flat-timing-fails: annotation faults named for tiles with their whole SPEF"; exit 1; fi
	@test $$(grep -cE '$(FLAT_CLK_LINE)' $(ENGINE_SDC)) -eq 1 || \
	  { echo "flat-timing-fails: $(ENGINE_SDC) does not create clk on exactly one line"; exit 1; }
	sed -E '/$(FLAT_CLK_LINE)/s/-period +(\[[^]]*\]|\{[^}]*\}|[^ ]+)/-period [expr {(\1) \/ 2.0}]/' \
	  $(ENGINE_SDC) > $(FLAT_FAST_SDC)
	@test "$$(diff $(ENGINE_SDC) $(FLAT_FAST_SDC) | grep -c '^>')" = 1 && \
	  grep -E '$(FLAT_CLK_LINE)' $(FLAT_FAST_SDC) | grep -qF -- '-period [expr {(' || \
	  { echo "flat-timing-fails: the copy does not halve the period of clk on one line"; exit 1; }
	@grep -E '$(FLAT_CLK_LINE)' $(FLAT_FAST_SDC)
	@if $(call flat_timing,$(FLAT_FAILS)/sdc,func=$(FLAT_FAST_SDC),SS,--pending $(FLAT_NO_PENDING)) \
	  > $(FLAT_FAILS)/sdc.log 2>&1; then \
	  echo "flat-timing-fails: the check passed clk at half its period"; exit 1; fi
	@grep -E '^FAIL setup func SS: worst slack -[1-9][0-9]{2,}\.' $(FLAT_FAILS)/sdc.log || \
	  { echo "flat-timing-fails: no setup fault of 100 ps or more at half the period"; exit 1; }
	@echo "flat-timing-fails: the check failed on both bad inputs, as it must"
