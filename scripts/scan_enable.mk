# ============================================================================
# scan_enable.mk : timing of the scan enable's switch on the hand-off
# ============================================================================
# Reads the hand-off of both levels (make handoff) in sta with scan_en free
# in the shift constraints, and judges setup and hold at every load of the
# enable at SS and FF (scripts/scan_enable.py).

SCAN_ENABLE_OUT := build/scan_enable
scan_enable = python3 scripts/scan_enable.py --handoff $(HANDOFF_BUILD) --sta "$(HANDOFF_STA)" \
  --threads $(HANDOFF_THREADS) --out $(1) $(2)

.PHONY: scan-enable-timing scan-enable-timing-fails

scan-enable-timing:
	$(call scan_enable,$(SCAN_ENABLE_OUT))

# The check must fail on a copy of the tile's shift SDC in which the enable
# comes 4,990 ps after the clock, which leaves no time for its tree
SCAN_ENABLE_FAILS   := $(SCAN_ENABLE_OUT)/fails
SCAN_ENABLE_BAD_SDC := $(SCAN_ENABLE_FAILS)/$(TILE_DESIGN).shift.sdc

scan-enable-timing-fails:
	@mkdir -p $(SCAN_ENABLE_FAILS)
	sed -E '/^set_input_delay [0-9.]+ .* -max .*\[get_ports \{scan_en\}\]$$/s/^set_input_delay [0-9.]+ /set_input_delay 4990.0000 /' \
	  $(HANDOFF_BUILD)/$(TILE_DESIGN)/$(TILE_DESIGN).shift.sdc > $(SCAN_ENABLE_BAD_SDC)
	@test "$$(diff $(HANDOFF_BUILD)/$(TILE_DESIGN)/$(TILE_DESIGN).shift.sdc $(SCAN_ENABLE_BAD_SDC) | grep -c '^>')" = 1 || \
	  { echo "scan-enable-timing-fails: the copy does not change exactly one budget"; exit 1; }
	@if $(call scan_enable,$(SCAN_ENABLE_FAILS),--level $(TILE_DESIGN) --corner SS \
	  --sdc $(TILE_DESIGN)=$(SCAN_ENABLE_BAD_SDC)) > $(SCAN_ENABLE_FAILS)/check.log 2>&1; then \
	  cat $(SCAN_ENABLE_FAILS)/check.log; echo "scan-enable-timing-fails: the check passed a late enable"; exit 1; fi
	@cat $(SCAN_ENABLE_FAILS)/check.log
	@grep -q '^FAIL fme_tile SS: .*flop loads with negative slack' $(SCAN_ENABLE_FAILS)/check.log || \
	  { echo "scan-enable-timing-fails: no negative slack named for the late enable"; exit 1; }
	@echo "scan-enable-timing-fails: the check failed on a late enable, as it must"
