# ============================================================================
# hold_stages.mk : hold buffers by stage at both levels
# ============================================================================
# hold-stages reads the DEF of each stage from clock tree to final, at the
# tile and at the top, and writes the counts to build/hold_stages. Another
# build is read with HOLD_BUILD (its folders tile/ and engine/ as in build/).
# HOLD_ENGINE_STAGES may also name a stage by its log (see hold_stages.py).

HOLD_BUILD   ?= build
HOLD_OUT     ?= build/hold_stages
HOLD_STAGES  := cts route eco final
HOLD_COUNT   := $(or $(PYTHON_EXE),python3) scripts/hold_stages.py

# Stages of each level in flow order, as LEVEL:STAGE=FILE
HOLD_TILE_STAGES   := $(foreach stage,$(HOLD_STAGES),tile:$(stage)=$(HOLD_BUILD)/tile/$(stage)/$(TILE_DESIGN).def)
HOLD_ENGINE_STAGES := $(foreach stage,$(HOLD_STAGES),engine:$(stage)=$(HOLD_BUILD)/engine/$(stage)/$(ENGINE_DESIGN).def)
HOLD_ENGINE_FINAL  := $(ENGINE_FINAL)

.PHONY: hold-stages hold-stages-fails

hold-stages: $(TILE_FINAL) $(HOLD_ENGINE_FINAL)
	$(HOLD_COUNT) --out $(HOLD_OUT)/summary.txt --list $(HOLD_OUT)/buffers.txt $(HOLD_TILE_STAGES) \
	  $(HOLD_ENGINE_STAGES)

# The count must fail on a stage DEF that lost its COMPONENTS section
hold-stages-fails: $(TILE_FINAL)
	@rm -rf $(HOLD_OUT)/fault && mkdir -p $(HOLD_OUT)/fault
	@sed '/^COMPONENTS /,/^END COMPONENTS/d' $(HOLD_BUILD)/tile/route/$(TILE_DESIGN).def \
	  > $(HOLD_OUT)/fault/$(TILE_DESIGN).def
	@if $(HOLD_COUNT) tile:cts=$(HOLD_BUILD)/tile/cts/$(TILE_DESIGN).def \
	    tile:route=$(HOLD_OUT)/fault/$(TILE_DESIGN).def; then \
	  echo "hold-stages-fails: the count passed a DEF without components"; exit 1; \
	else echo "hold-stages-fails: failed as it should"; fi
