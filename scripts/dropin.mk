# ============================================================================
# dropin.mk : top pins and tile outline against release 1.2
# ============================================================================
# Release 2.0 must take release 1.2's place in the chip floorplan, so the top
# keeps that release's outline and every pin shape, and the tile its width
# and height. constraints/fme_engine.pins.txt holds them, written from
# release 1.2's hand-off by scripts/pin_table.py.
#
# dropin-check reads the final DEF of both levels, or those of DROPIN_STAGE
# (DROPIN_TILE_STAGE for the tile alone). The tile's floorplan stage writes
# no DEF, so the check starts at placement.

DROPIN_TABLE      := constraints/$(ENGINE_DESIGN).pins.txt
DROPIN_BUILD      := build/dropin
DROPIN_STAGE      ?= final
DROPIN_TILE_STAGE ?= $(DROPIN_STAGE)
DROPIN_ENGINE_DEF ?= $(ENGINE_BUILD)/$(DROPIN_STAGE)/$(ENGINE_DESIGN).def
DROPIN_TILE_DEF   ?= $(TILE_BUILD)/$(DROPIN_TILE_STAGE)/$(TILE_DESIGN).def
DROPIN_LAYOUTS    := $(ENGINE_BUILD)/$(DROPIN_STAGE)/$(ENGINE_DESIGN).odb \
                     $(TILE_BUILD)/$(DROPIN_TILE_STAGE)/$(TILE_DESIGN).odb

# $(call dropin_check,ENGINE_DEF,TILE_DEF,LIST)
dropin_check = python3 scripts/pin_table.py --check --table $(DROPIN_TABLE) \
  --engine-def $(1) --tile-def $(2) --list $(3)

.PHONY: dropin-check dropin-check-fails dropin-table

dropin-check: $(DROPIN_LAYOUTS)
	@mkdir -p $(DROPIN_BUILD)
	$(call dropin_check,$(DROPIN_ENGINE_DEF),$(DROPIN_TILE_DEF),$(DROPIN_BUILD)/differences.txt)

# The table is written again only from release 1.2's hand-off (make
# eco-handoff on commit 6b31160 wrote it to build/handoff-eco), whose
# manifest must hold the sums of both abstracts.
dropin-table:
	@test -n "$(DROPIN_HANDOFF)" || { echo "dropin-table: DROPIN_HANDOFF must name the hand-off folder"; exit 1; }
	python3 scripts/pin_table.py --write --handoff $(DROPIN_HANDOFF) --table $(DROPIN_TABLE)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The check must fail on a copy of the top's DEF with one pin moved along its
# edge by one track of its layer, and on a copy of the tile's DEF one row
# taller. Each fault must show in the list of differences as a line that the
# unchanged layouts do not give, so that a layout that already fails cannot
# hide a check that misses the fault.
DROPIN_FAULTS    := $(DROPIN_BUILD)/fails
DROPIN_MOVED_PIN ?= aclk

dropin-check-fails: $(DROPIN_LAYOUTS)
	@rm -rf $(DROPIN_FAULTS) && mkdir -p $(DROPIN_FAULTS)
	@$(call dropin_check,$(DROPIN_ENGINE_DEF),$(DROPIN_TILE_DEF),$(DROPIN_FAULTS)/unchanged.txt) \
	  > $(DROPIN_FAULTS)/unchanged.log 2>&1 || true
	@test -f $(DROPIN_FAULTS)/unchanged.txt || \
	  { cat $(DROPIN_FAULTS)/unchanged.log; echo "dropin-check-fails: the check did not run on the layouts"; exit 1; }

# Moved pin
	awk -v pin='$(DROPIN_MOVED_PIN)' ' \
	  $$1 == "DIEAREA" { width = $$7; height = $$8 } \
	  $$1 == "TRACKS" { step[$$2, $$9] = $$7 } \
	  $$1 == "PINS" { inside = 1 } \
	  $$1 == "END" && $$2 == "PINS" { inside = 0 } \
	  inside && $$1 == "-" { current = ($$2 == pin) } \
	  inside && current && $$2 == "LAYER" { layer = $$3; low_x = $$5; high_x = $$9; high_y = $$10 } \
	  inside && current && ($$2 == "PLACED" || $$2 == "FIXED") { \
	    if ($$4 + low_x == 0 || $$4 + high_x == width) { \
	      shift = step["Y", layer]; $$5 += ($$5 + high_y + shift > height) ? -shift : shift \
	    } else { \
	      shift = step["X", layer]; $$4 += ($$4 + high_x + shift > width) ? -shift : shift \
	    } \
	    moved++ \
	  } \
	  { print } \
	  END { exit moved != 1 || shift == 0 }' $(DROPIN_ENGINE_DEF) > $(DROPIN_FAULTS)/moved.def || \
	  { echo "dropin-check-fails: $(DROPIN_MOVED_PIN) is not moved in the copy"; exit 1; }
	@if $(call dropin_check,$(DROPIN_FAULTS)/moved.def,$(DROPIN_TILE_DEF),$(DROPIN_FAULTS)/moved.txt) \
	    > $(DROPIN_FAULTS)/moved.log 2>&1; then \
	  cat $(DROPIN_FAULTS)/moved.log; echo "dropin-check-fails: the check passed a moved pin"; exit 1; fi
	@grep '^FAIL pin positions: ' $(DROPIN_FAULTS)/moved.log
	@grep -F 'pin positions: $(DROPIN_MOVED_PIN) ' $(DROPIN_FAULTS)/moved.txt > $(DROPIN_FAULTS)/moved.found || \
	  { echo "dropin-check-fails: no difference names $(DROPIN_MOVED_PIN)"; exit 1; }
	@! grep -qxF -f $(DROPIN_FAULTS)/moved.found $(DROPIN_FAULTS)/unchanged.txt || \
	  { echo "dropin-check-fails: the layout gives the same difference of $(DROPIN_MOVED_PIN) unchanged"; exit 1; }

# Taller tile, by the pitch of its first two rows
	awk 'NR == FNR { if ($$1 == "ROW" && rows < 2) row_y[rows++] = $$5; next } \
	  $$1 == "DIEAREA" { $$8 += row_y[1] - row_y[0]; grown++ } \
	  { print } \
	  END { exit grown != 1 || row_y[1] == row_y[0] }' $(DROPIN_TILE_DEF) $(DROPIN_TILE_DEF) \
	  > $(DROPIN_FAULTS)/taller.def || { echo "dropin-check-fails: the tile is not made taller in the copy"; exit 1; }
	@if $(call dropin_check,$(DROPIN_ENGINE_DEF),$(DROPIN_FAULTS)/taller.def,$(DROPIN_FAULTS)/taller.txt) \
	    > $(DROPIN_FAULTS)/taller.log 2>&1; then \
	  cat $(DROPIN_FAULTS)/taller.log; echo "dropin-check-fails: the check passed a taller tile"; exit 1; fi
	@grep '^FAIL tile outline: .*; height ' $(DROPIN_FAULTS)/taller.log || \
	  { echo "dropin-check-fails: no height fault named for the taller tile"; exit 1; }
	@grep '^tile outline: height ' $(DROPIN_FAULTS)/taller.txt > $(DROPIN_FAULTS)/taller.found
	@! grep -qxF -f $(DROPIN_FAULTS)/taller.found $(DROPIN_FAULTS)/unchanged.txt || \
	  { echo "dropin-check-fails: the layout gives the same height fault unchanged"; exit 1; }
	@echo "dropin-check-fails: the check failed on the moved pin and on the taller tile, as it must"
