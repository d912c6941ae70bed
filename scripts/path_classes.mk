# ============================================================================
# path_classes.mk : setup slack by path class at one stage
# ============================================================================

PATH_STAGE      ?= place
CLASSES_STAGES  := place cts route eco final
CLASSES_BUILD   := build/path_classes
CLASSES_THREADS := 4
CLASSES_CPUS    ?= $(ENGINE_CPUS)

# $(call path_classes,LEVEL,ENV,STAGE,DATABASE,OUT) reads one level's database
# of that stage into OUT.txt, with its log in OUT.log
path_classes = $(2) THREADS=$(CLASSES_THREADS) CLASS_LEVEL=$(1) CLASS_STAGE=$(3) CLASS_DB=$(4) \
  CLASS_OUT=$(5).txt taskset -c $(CLASSES_CPUS) $(PNR_RUN) scripts/path_classes.tcl > $(5).log 2>&1

CLASSES_TILE_DB   := $(TILE_BUILD)/$(PATH_STAGE)/$(TILE_DESIGN).odb
CLASSES_ENGINE_DB := $(ENGINE_BUILD)/$(PATH_STAGE)/$(ENGINE_DESIGN).odb

.PHONY: path-classes path-classes-fails

# The databases are checked as files, not made, so that a missing stage
# stops the report rather than starting the flow
path-classes:
	@case " $(CLASSES_STAGES) " in *" $(PATH_STAGE) "*) ;; \
	  *) echo "path-classes: PATH_STAGE must be one of: $(CLASSES_STAGES)"; exit 1;; esac
	@for file in $(CLASSES_TILE_DB) $(CLASSES_ENGINE_DB) $(ENGINE_TILE_VIEWS); do \
	  test -f $$file || { echo "path-classes: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CLASSES_BUILD)
	@rm -f $(CLASSES_BUILD)/tile.$(PATH_STAGE).* $(CLASSES_BUILD)/engine.$(PATH_STAGE).*
	@status=0; \
	  $(call path_classes,tile,$(TILE_ENV),$(PATH_STAGE),$(CLASSES_TILE_DB),$(CLASSES_BUILD)/tile.$(PATH_STAGE)) \
	    || status=1; \
	  $(call path_classes,engine,$(ENGINE_TIMED_ENV),$(PATH_STAGE),$(CLASSES_ENGINE_DB),$(CLASSES_BUILD)/engine.$(PATH_STAGE)) \
	    || status=1; \
	  for level in tile engine; do \
	    report=$(CLASSES_BUILD)/$$level.$(PATH_STAGE); \
	    if test -f $$report.txt; then awk 'NF == 0 && ++blank == 2 { exit } { print }' $$report.txt; \
	    else echo "FAIL $$level: no report, see $$report.log"; status=1; fi; \
	  done; \
	  exit $$status

# The report must fail on a copy of the placed tile whose accumulator
# registers are renamed, so that the accumulate loop matches nothing
CLASSES_FAILS   := $(CLASSES_BUILD)/fails
CLASSES_BAD_DEF := $(CLASSES_FAILS)/$(TILE_DESIGN).def

path-classes-fails:
	@test -f $(TILE_BUILD)/place/$(TILE_DESIGN).def || \
	  { echo "path-classes-fails: $(TILE_BUILD)/place/$(TILE_DESIGN).def is missing"; exit 1; }
	@mkdir -p $(CLASSES_FAILS)
	@rm -f $(CLASSES_FAILS)/tile.place.*
	sed 's/u_accumulator\.accumulator/u_accumulator.total/g' $(TILE_BUILD)/place/$(TILE_DESIGN).def > $(CLASSES_BAD_DEF)
	@test $$(grep -c 'u_accumulator\.total' $(CLASSES_BAD_DEF)) -gt 64 && \
	  ! grep -q 'u_accumulator\.accumulator' $(CLASSES_BAD_DEF) || \
	  { echo "path-classes-fails: the copy does not rename the accumulator"; exit 1; }
	@if $(call path_classes,tile,$(TILE_ENV),place,$(CLASSES_BAD_DEF),$(CLASSES_FAILS)/tile.place); then \
	  echo "path-classes-fails: the report passed a tile without an accumulator"; exit 1; fi
	@grep '^FAIL' $(CLASSES_FAILS)/tile.place.log
	@grep -q '^FAIL tile end group accumulator .* matches nothing' $(CLASSES_FAILS)/tile.place.log && \
	  grep -q '^FAIL tile class accumulate loop: no timed path' $(CLASSES_FAILS)/tile.place.log && \
	  grep -q '^  accumulate loop  *FAIL ' $(CLASSES_FAILS)/tile.place.txt || \
	  { echo "path-classes-fails: the empty accumulate loop is not named"; exit 1; }
	@echo "path-classes-fails: the report failed on the renamed accumulator, as it must"
