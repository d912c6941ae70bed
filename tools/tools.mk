# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================

SYNTH        := gatesyn
PNR          := laypnr
SIMULATOR    := poppy
EQUIVALENCE  := eqcheck

# Synthesis runs a script of its own, and every layout stage an OpenROAD script
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN    := $(SYNTH) $(SYNTH_SCRIPT)
PNR_HOOKS    := tools/layout_hooks.tcl
PNR_RUN      := env LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR) -no_splash -exit

# The versions enter each stage's stamp, so a new tool redoes its stages
TOOL_VERSIONS = { $(SYNTH) --version; $(PNR) -version; }

# Installed programs that every build and check of this project needs
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIMULATOR) $(EQUIVALENCE) signoff openroad verilator yosys; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"

# Four-state simulation of a bench: add -f FILE_LIST, --seed N and plusargs
SIM_RUN := $(SIMULATOR) sim --top
