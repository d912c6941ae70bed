# ============================================================================
# equivalence.mk : last netlists of both levels against the RTL
# ============================================================================

EQUIVALENCE_BUILD   := build/equivalence
EQUIVALENCE_THREADS := 4
EQUIVALENCE_TOOL    := python3 tools/equivalence.py
EQUIVALENCE_LIBS     = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs SS]' | tclsh)

# The top is proved at its final stage, or at an earlier one such as
# ENGINE_EQUIVALENCE_STAGE=place from a netlist written out of its database
ENGINE_EQUIVALENCE_STAGE ?= final

TILE_EQUIVALENCE_NETLIST  := $(TILE_BUILD)/final/$(TILE_DESIGN).v
TILE_EQUIVALENCE_DIR      := $(EQUIVALENCE_BUILD)/tile
TILE_EQUIVALENCE_WALL     := 600
ENGINE_EQUIVALENCE_DIR    := $(EQUIVALENCE_BUILD)/engine-$(ENGINE_EQUIVALENCE_STAGE)
ENGINE_EQUIVALENCE_WALL   := 1800
ENGINE_EQUIVALENCE_MACROS := $(ENGINE_SRAM_LIB) $(ENGINE_TILE_LIB)
# The feeders' clock gate clones are joined back into their gates, where
# their inputs agree (tools/equivalence.py)
ENGINE_CLONE_PATTERN       := '^(.*\.u_(?:shadow|active)_gate\.u_icg)_[0-9]+$$'
ENGINE_EQUIVALENCE_JOIN     = --join-clones $(ENGINE_CLONE_PATTERN) --liberty $(EQUIVALENCE_LIBS)

ifeq ($(ENGINE_EQUIVALENCE_STAGE),final)
ENGINE_EQUIVALENCE_NETLIST := $(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v
else
ENGINE_EQUIVALENCE_NETLIST := $(EQUIVALENCE_BUILD)/$(ENGINE_DESIGN).$(ENGINE_EQUIVALENCE_STAGE).v
endif

# ----------------------------------------------------------------------------
# Steps of one proof
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so each
# proof runs in the real path of its folder with its inputs in in/. The scan
# outputs leave both designs, and scan_en is held at 0.

# $(call equivalence_setup,FOLDER,TOP,RTL,MACRO_LIBS,BLACKBOXES,NETLIST,CLOCKS,STAGES,WALL,STRIP_FLAGS)
equivalence_setup = rm -rf $(1) && mkdir -p $(1)/in && \
  $(SYNTH) ref --top $(2) $(foreach lib,$(EQUIVALENCE_LIBS) $(4),--lib $(lib)) \
    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
    -o $(1)/in/$(2).ref.v --findings $(1)/in/$(2).findings $(3) > $(1)/reference.log 2>&1 && \
  $(EQUIVALENCE_TOOL) strip $(6) $(1)/in/$(2).v --top $(2) --port scan_out $(10) && \
  cp -r $(8) $(1)/in/stages && \
  $(EQUIVALENCE_TOOL) job $(1)/job.yaml --top $(2) --reference in/$(2).ref.v --netlist in/$(2).v \
    --liberty $(EQUIVALENCE_LIBS) $(4) --clock $(7) --constant scan_en=0 --hints in/stages \
    --threads $(EQUIVALENCE_THREADS) --wall $(9) --report report.json --log eqcheck.log

# $(call equivalence_run,FOLDER,LABEL) runs the job and prints one verdict
# line. Only exit 0 passes: a time-out or an open proof ends as 2.
equivalence_run = cd $$(readlink -f $(1)) && start=$$(date +%s%N); \
  $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  tenths=$$((($$(date +%s%N) - start) / 100000000)); \
  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.out | tail -1); \
  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
  echo "$$result equivalence $(2): $${verdict:-no verdict}, exit $$status in $$((tenths / 10)).$$((tenths % 10)) s"; \
  exit $$status

equivalence_unset = { echo "FAIL equivalence $(2): no proof, its inputs could not be made (see $(1))"; exit 1; }

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
.PHONY: equivalence equivalence-tile equivalence-engine equivalence-fails

equivalence: equivalence-tile equivalence-engine

equivalence-tile: $(TILE_FINAL)
	@$(call equivalence_setup,$(TILE_EQUIVALENCE_DIR),$(TILE_DESIGN),$(TILE_RTL),,,$(TILE_EQUIVALENCE_NETLIST),clk,$(TILE_BUILD)/synth/stages,$(TILE_EQUIVALENCE_WALL)) || \
	  $(call equivalence_unset,$(TILE_EQUIVALENCE_DIR),tile $(TILE_EQUIVALENCE_NETLIST))
	@$(call equivalence_run,$(TILE_EQUIVALENCE_DIR),tile $(TILE_EQUIVALENCE_NETLIST))

equivalence-engine: $(ENGINE_EQUIVALENCE_NETLIST)
	@$(call equivalence_setup,$(ENGINE_EQUIVALENCE_DIR),$(ENGINE_DESIGN),$(ENGINE_RTL),$(ENGINE_EQUIVALENCE_MACROS),$(TILE_DESIGN),$(ENGINE_EQUIVALENCE_NETLIST),clk aclk,$(ENGINE_BUILD)/synth/stages,$(ENGINE_EQUIVALENCE_WALL),$(ENGINE_EQUIVALENCE_JOIN)) || \
	  $(call equivalence_unset,$(ENGINE_EQUIVALENCE_DIR),engine $(ENGINE_EQUIVALENCE_NETLIST))
	@$(call equivalence_run,$(ENGINE_EQUIVALENCE_DIR),engine $(ENGINE_EQUIVALENCE_NETLIST))

$(ENGINE_BUILD)/final/$(ENGINE_DESIGN).v: $(ENGINE_FINAL)

$(EQUIVALENCE_BUILD)/$(ENGINE_DESIGN).%.v: $(ENGINE_BUILD)/%/$(ENGINE_DESIGN).odb
	@mkdir -p $(@D)
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR_RUN) tools/stage_netlist.tcl > $(@D)/$(ENGINE_DESIGN).$*.log 2>&1

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The tile's final netlist with an AND2 before a multiplier flop turned into
# an OR2 must end as not equivalent (exit 1), not merely undecided. The top's
# final netlist with one clock gate clone on another gate's enable, on
# another gate's clock or with another test enable must be refused by the
# joining of the clones.
EQUIVALENCE_FAILS := $(EQUIVALENCE_BUILD)/fails
EQUIVALENCE_FAULT := $(EQUIVALENCE_BUILD)/$(TILE_DESIGN).fault.v
EQUIVALENCE_CLONE_FAULT := $(EQUIVALENCE_BUILD)/$(ENGINE_DESIGN).clone_fault.v

equivalence-fails: $(TILE_FINAL) $(ENGINE_EQUIVALENCE_NETLIST)
	@mkdir -p $(EQUIVALENCE_BUILD)
	$(EQUIVALENCE_TOOL) fault $(TILE_EQUIVALENCE_NETLIST) $(EQUIVALENCE_FAULT) --register u_multiplier
	@$(call equivalence_setup,$(EQUIVALENCE_FAILS),$(TILE_DESIGN),$(TILE_RTL),,,$(EQUIVALENCE_FAULT),clk,$(TILE_BUILD)/synth/stages,$(TILE_EQUIVALENCE_WALL))
	@($(call equivalence_run,$(EQUIVALENCE_FAILS),tile with a planted fault)); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equivalence-fails: exit $$status, where a difference must give 1"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIVALENCE_FAILS)/eqcheck.out || \
	  { echo "equivalence-fails: no difference reported"; exit 1; }
	@echo "equivalence-fails: the check failed on the changed gate, as it must"
	@for fault in ENA:ENA CLK:GCLK SE:ENA; do \
	  $(EQUIVALENCE_TOOL) clone-fault $(ENGINE_EQUIVALENCE_NETLIST) $(EQUIVALENCE_CLONE_FAULT) \
	    --join-clones $(ENGINE_CLONE_PATTERN) --pin $${fault%:*} --source $${fault#*:} || exit 1; \
	  if $(EQUIVALENCE_TOOL) strip $(EQUIVALENCE_CLONE_FAULT) $(EQUIVALENCE_BUILD)/joined.fault.v \
	      --top $(ENGINE_DESIGN) $(ENGINE_EQUIVALENCE_JOIN); then \
	    echo "equivalence-fails: clones with unequal $${fault%:*} were joined"; exit 1; \
	  fi; \
	  echo "equivalence-fails: clones with unequal $${fault%:*} were refused, as they must be"; \
	done
