# ============================================================================
# layout_figures.mk : SLVT share, utilization and port clocks
# ============================================================================

FIGURES_BUILD   := build/layout_figures
FIGURES_CORNER  ?= SS
FIGURES_THREADS := 4
FIGURES_SCRATCH ?= $(FIGURES_BUILD)/fails

FIGURES_TILE_SPEF   := $(TILE_BUILD)/final/$(TILE_DESIGN).spef
FIGURES_ENGINE_DB   := $(ENGINE_FINAL)
FIGURES_ENGINE_SPEF := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).spef
FIGURES_TILE_VIEW   := $(TILE_VIEW_DIR)/$(TILE_DESIGN).$(FIGURES_CORNER).lib

# $(call layout_figures,LEVEL,DATABASE,SPEF,FOLDER) runs one level's session
# at the corner into FOLDER/LEVEL.CORNER.log. The top's session takes the
# tile's insertion delay from the tile's session in the same folder.
layout_figures = env FIGURES_LEVEL=$(1) FIGURES_DB=$(2) FIGURES_SPEF=$(3) FIGURES_DIR=$(4) \
  FIGURES_CORNER=$(FIGURES_CORNER) FIGURES_TILE_INSERTION=$(4)/$(TILE_DESIGN).$(FIGURES_CORNER).insertion \
  TILE_VIEWS=$(TILE_VIEW_DIR) THREADS=$(FIGURES_THREADS) \
  $(PNR_RUN) scripts/layout_figures.tcl > $(4)/$(1).$(FIGURES_CORNER).log 2>&1

# Verdict lines of a level's log, and a failure where its tally is missing
figures_verdict = grep -E '^(PASS|FAIL|OPEN|INFO) ' $(2)/$(1).$(FIGURES_CORNER).log; \
  grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(2)/$(1).$(FIGURES_CORNER).log || \
  echo "FAIL $(1) session: no tally in $(2)/$(1).$(FIGURES_CORNER).log"

.PHONY: layout-figures layout-figures-fails

layout-figures: $(TILE_FINAL) $(FIGURES_ENGINE_DB) $(FIGURES_TILE_VIEW)
	@mkdir -p $(FIGURES_BUILD)
	@rm -f $(FIGURES_BUILD)/*.$(FIGURES_CORNER).log $(FIGURES_BUILD)/*.$(FIGURES_CORNER).insertion \
	  $(FIGURES_BUILD)/summary.txt
	@$(call layout_figures,tile,$(TILE_FINAL),$(FIGURES_TILE_SPEF),$(FIGURES_BUILD)); \
	  $(call layout_figures,engine,$(FIGURES_ENGINE_DB),$(FIGURES_ENGINE_SPEF),$(FIGURES_BUILD)); \
	  { $(call figures_verdict,tile,$(FIGURES_BUILD)); $(call figures_verdict,engine,$(FIGURES_BUILD)); } \
	  > $(FIGURES_BUILD)/summary.txt
	@echo "layout figures at $(FIGURES_CORNER): $$(grep -c '^PASS' $(FIGURES_BUILD)/summary.txt) passed," \
	  "$$(grep -c '^FAIL' $(FIGURES_BUILD)/summary.txt) failed" >> $(FIGURES_BUILD)/summary.txt
	@cat $(FIGURES_BUILD)/summary.txt
	@! grep -q '^FAIL' $(FIGURES_BUILD)/summary.txt

# The check must fail on a copy of the final tile with 3,000 LVT logic cells
# turned into their SLVT twins, which have the same outline and pins. The
# copy is a DEF, since a text edit is all it takes, and the tile's SPEF still
# matches it.
FIGURES_SLVT_DEF := $(FIGURES_SCRATCH)/$(TILE_DESIGN).slvt.def

layout-figures-fails: $(TILE_FINAL)
	@mkdir -p $(FIGURES_SCRATCH)
	@rm -f $(FIGURES_SCRATCH)/tile.$(FIGURES_CORNER).log $(FIGURES_SCRATCH)/$(TILE_DESIGN).$(FIGURES_CORNER).insertion
	awk 'BEGIN { left = 3000 } \
	  /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && left > 0 && $$3 ~ /_ASAP7_75t_L$$/ && \
	  $$3 !~ /^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)/ { sub(/_ASAP7_75t_L$$/, "_ASAP7_75t_SL", $$3); left-- } \
	  { print }' $(TILE_BUILD)/final/$(TILE_DESIGN).def > $(FIGURES_SLVT_DEF)
	@test $$(grep -c '_ASAP7_75t_SL ' $(FIGURES_SLVT_DEF)) -eq \
	  $$(( $$(grep -c '_ASAP7_75t_SL ' $(TILE_BUILD)/final/$(TILE_DESIGN).def) + 3000 )) || \
	  { echo "layout-figures-fails: the copy does not hold 3,000 more SLVT cells"; exit 1; }
	@if $(call layout_figures,tile,$(FIGURES_SLVT_DEF),$(FIGURES_TILE_SPEF),$(FIGURES_SCRATCH)); then \
	  $(call figures_verdict,tile,$(FIGURES_SCRATCH)); \
	  echo "layout-figures-fails: the check passed the SLVT copy"; exit 1; fi
	@$(call figures_verdict,tile,$(FIGURES_SCRATCH)); \
	  grep -q '^FAIL tile SLVT share: ' $(FIGURES_SCRATCH)/tile.$(FIGURES_CORNER).log || \
	  { echo "layout-figures-fails: the SLVT share fault is missing"; exit 1; }
	@echo "layout-figures-fails: the check failed on the SLVT copy, as it must"
