# ============================================================================
# power_sim.mk : gate-level runs that record switching activity
# ============================================================================

# $(call power_sim_run,TOPS,SAIF,SCOPE,FROM_PS,THREADS) runs the bench without
# cell delays and writes the activity below SCOPE (a dotted path), from
# FROM_PS to the run's end, as SAIF. Add -f FILE_LIST and the plusargs.
power_sim_run = $(SIMULATOR) sim $(foreach top,$(1),--top $(top)) -nospecify --seed 1 \
  --threads $(5) --activity $(2) --activity-scope $(3) --activity-from $(4)
