# ============================================================================
# port_budget.mk : input delay the top delivers at each tile
# ============================================================================

BUDGET_BUILD   := build/port_budget
BUDGET_CORNERS := FF TT SS

# $(call port_budget,OUT,SDC,EXTRA) measures every corner and prints the table
port_budget = python3 scripts/port_budget.py --run "$(PNR_RUN)" --out $(1) \
  --engine-netlist $(FLAT_ENGINE_NETLIST) --engine-spef $(FLAT_ENGINE_SPEF) \
  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
  --sdc $(2) --corners $(BUDGET_CORNERS) --threads $(FLAT_THREADS) $(3)

.PHONY: port-budget port-budget-fails

port-budget: $(FLAT_ENGINE_FINAL) $(TILE_FINAL)
	$(call port_budget,$(BUDGET_BUILD),$(ENGINE_SDC))

# The check must fail on a report cut short and on one with a line it cannot
# read, both copied from the last run's FF report, and on two copies of its
# SS report: one with a late arrival that is not a number, one without the
# required times of the tile outputs.
BUDGET_FAILS := $(BUDGET_BUILD)/fails

port-budget-fails: $(FLAT_ENGINE_FINAL) $(TILE_FINAL)
	@test -f $(BUDGET_BUILD)/FF/budget.txt || { echo "port-budget-fails: run port-budget first"; exit 1; }
	@rm -rf $(BUDGET_FAILS) && mkdir -p $(BUDGET_FAILS)/cut/FF $(BUDGET_FAILS)/garbled/FF
	head -n 400 $(BUDGET_BUILD)/FF/budget.txt > $(BUDGET_FAILS)/cut/FF/budget.txt
	sed '300s/^pin /pin? /' $(BUDGET_BUILD)/FF/budget.txt > $(BUDGET_FAILS)/garbled/FF/budget.txt
	@for case in cut garbled; do \
	  if $(call port_budget,$(BUDGET_FAILS)/$$case,$(ENGINE_SDC),--reuse) --corners FF \
	    > $(BUDGET_FAILS)/$$case.log 2>&1; then \
	    echo "port-budget-fails: the check passed the $$case report"; exit 1; fi; \
	done
	@grep -q '^FAIL FF: .*ends early' $(BUDGET_FAILS)/cut.log || \
	  { echo "port-budget-fails: no fault named for the cut report"; exit 1; }
	@grep -q '^FAIL FF: unread line' $(BUDGET_FAILS)/garbled.log || \
	  { echo "port-budget-fails: no fault named for the garbled line"; exit 1; }
	@test -f $(BUDGET_BUILD)/SS/budget.txt || { echo "port-budget-fails: run port-budget first"; exit 1; }
	@mkdir -p $(BUDGET_FAILS)/late/SS $(BUDGET_FAILS)/outputs/SS
	sed '0,/^late /s/^\(late [^ ]* [^ ]* [^ ]*\) [^ ]*/\1 n\/a/' $(BUDGET_BUILD)/SS/budget.txt \
	  > $(BUDGET_FAILS)/late/SS/budget.txt
	grep -v '^output ' $(BUDGET_BUILD)/SS/budget.txt > $(BUDGET_FAILS)/outputs/SS/budget.txt
	@grep -q '^late .* n/a ' $(BUDGET_FAILS)/late/SS/budget.txt || \
	  { echo "port-budget-fails: no late arrival garbled in the copy"; exit 1; }
	@for case in late outputs; do \
	  if $(call port_budget,$(BUDGET_FAILS)/$$case,$(ENGINE_SDC),--reuse) --corners SS \
	    > $(BUDGET_FAILS)/$$case.log 2>&1; then \
	    echo "port-budget-fails: the check passed the $$case report"; exit 1; fi; \
	done
	@grep -q '^FAIL SS: unread line .*: late ' $(BUDGET_FAILS)/late.log || \
	  { echo "port-budget-fails: no fault named for the garbled late arrival"; exit 1; }
	@grep -q '^FAIL SS: class wb_\* has no required time' $(BUDGET_FAILS)/outputs.log || \
	  { echo "port-budget-fails: no fault named for the missing required times"; exit 1; }
	@echo "port-budget-fails: the check failed on every bad input, as it must"
