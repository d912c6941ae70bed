# ============================================================================
# gate_sim.mk : simulator options of the gate-level checks
# ============================================================================

# Specify blocks off, so the cell models run at zero delay but for the delay
# that the checks' copies of the models give each flop output
GATE_SIM_THREADS := 4
GATE_SIM_FLAGS   := -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) --seed 1
