# ============================================================================
# hold_cells.mk : hold cells of a level by the paths they serve
# ============================================================================

HOLD_LEVEL   ?= ddc_top
# The routed stages before, between and after the two passes of the final
# repair, which read sign-off's extraction of each
HOLD_STAGES  ?= clock_trim clock hold2 final
HOLD_OUT     ?= build/hold_cells
HOLD_THREADS ?= 2
HOLD_TOP     ?= 5

HOLD_TABLE = python3 scripts/hold_cells.py --top $(HOLD_TOP) --margin $(HOLD_MARGIN)

# hold_session DATABASE STAGE TABLE
define hold_session
HOLD_DB=$(1) HOLD_STAGE=$(2) HOLD_TABLE=$(3) \
  $(LAYOUT_TOOL) -exit -no_splash -threads $(HOLD_THREADS) -log $(basename $(3)).log \
  scripts/hold_cells.tcl > /dev/null 2>&1 || { tail -3 $(basename $(3)).log; exit 1; }
endef

.PHONY: report-hold-cells check-hold-cells-bad $(TOP)/hold-cells $(TILE)/hold-cells \
        $(TILE)/hold-cells-bad

# ---------------------------------------------------------------- report
# The work runs under a name in the level's build folder, so that it takes
# the level's settings, and writes only to HOLD_OUT. The databases are no
# prerequisites, since make would then rebuild stale stages.
report-hold-cells: build/$(HOLD_LEVEL)/hold-cells

$(TOP)/hold-cells $(TILE)/hold-cells: HOLD_MARGIN = $(ECO_HOLD_MARGIN)
$(TOP)/hold-cells $(TILE)/hold-cells:
	@mkdir -p $(HOLD_OUT)
	@$(foreach stage,$(HOLD_STAGES),echo "hold cells $(DESIGN) $(stage)"; \
	  $(call hold_session,$(@D)/$(stage).odb,$(stage),$(HOLD_OUT)/$(DESIGN)_$(stage).tsv);)
	@$(HOLD_TABLE) $(foreach stage,$(HOLD_STAGES),$(HOLD_OUT)/$(DESIGN)_$(stage).tsv) \
	  > $(HOLD_OUT)/$(DESIGN).txt; status=$$?; cat $(HOLD_OUT)/$(DESIGN).txt; exit $$status

# ---------------------------------------------------------------- bad inputs
# A database that is not there, and a placed DEF without hold cells; each
# session must fail, and so must the table without its input.
check-hold-cells-bad: $(TILE)/hold-cells-bad

$(TILE)/hold-cells-bad:
	@mkdir -p $(HOLD_OUT)/bad
	! ( $(call hold_session,$(HOLD_OUT)/bad/missing.odb,final,$(HOLD_OUT)/bad/missing.tsv) )
	grep -q "hold_cells: cannot read $(HOLD_OUT)/bad/missing.odb" $(HOLD_OUT)/bad/missing.log
	! ( $(call hold_session,tests/cases/layout/no_hold_cells.def,cts,$(HOLD_OUT)/bad/no_hold.tsv) )
	grep -q "hold_cells: no hold cell (holdN) in tests/cases/layout/no_hold_cells.def" \
	  $(HOLD_OUT)/bad/no_hold.log
	! $(HOLD_TABLE) $(HOLD_OUT)/bad/no_hold.tsv > $(HOLD_OUT)/bad/table.log
	grep -q "^FAIL  .*no_hold.tsv does not exist" $(HOLD_OUT)/bad/table.log
	@echo "hold cell report failed on its bad inputs"
