# ============================================================================
# sdc_view.mk : delivered SDC views timed against sign-off
# ============================================================================

SDC_VIEW_HANDOFF   ?= build/handoff
SDC_VIEW_SIGNOFF   ?= build/signoff
SDC_VIEW_OUT       ?= build/view_checks/sdc
SDC_VIEW_LEVELS    ?= ddc_tile ddc_top
SDC_VIEW_MODES     ?= func shift
SDC_VIEW_CORNERS   := SS FF
SDC_VIEW_BLOCK     := ddc_tile
SDC_VIEW_TIMEOUT_S ?= 600
SDC_VIEW_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

# Largest differences in worst slack from the sign-off figures, in ps: below
# them for setup and hold, and above them for either
SDC_VIEW_SETUP_TOLERANCE    ?= 30
SDC_VIEW_HOLD_TOLERANCE     ?= 5
SDC_VIEW_OPTIMISM_TOLERANCE ?= 5

SDC_VIEW_JUDGE = python3 scripts/sdc_view.py --handoff $(SDC_VIEW_HANDOFF) --signoff $(SDC_VIEW_SIGNOFF) \
                 --levels $(SDC_VIEW_LEVELS) --modes $(SDC_VIEW_MODES) --corners $(SDC_VIEW_CORNERS) \
                 --block $(SDC_VIEW_BLOCK) --setup-tolerance $(SDC_VIEW_SETUP_TOLERANCE) \
                 --hold-tolerance $(SDC_VIEW_HOLD_TOLERANCE) --optimism-tolerance $(SDC_VIEW_OPTIMISM_TOLERANCE)

# ---------------------------------------------------------------- libraries
# Copies of the SEQ libraries without the condition (ENA) + (!ENA * SE) on
# the clock gates' CLK to GCLK arcs are read, as at sign-off, because a timer
# that weighs it with scan_en held at 1 leaves every register behind a clock
# gate unclocked in shift.
SDC_VIEW_LIBRARY := $(SDC_VIEW_OUT)/liberty
SDC_VIEW_UNGATE  := /^[[:space:]]*pin[[:space:]]*\(/ { pin = $$0 } \
                    /^[[:space:]]*(timing|internal_power)[[:space:]]*\(/ { group = $$0 ~ /timing/ } \
                    !(pin ~ /GCLK/ && group && /when : "\(ENA\) \+ \(!ENA \* SE\)";/)
sdc_view_seq      = $(foreach lib,$(LIBS_$(1)),$(if $(findstring SEQ,$(notdir $(lib))),$(lib)))
sdc_view_libs     = $(foreach lib,$(LIBS_$(1)),$(if $(findstring SEQ,$(notdir $(lib))), \
                      $(SDC_VIEW_LIBRARY)/$(notdir $(lib:.gz=)),$(lib)))

.PHONY: check-sdc-views check-sdc-views-bad

# ---------------------------------------------------------------- sessions
# One session for each level, mode and corner. Earlier reports and the
# record are removed first, so that a run that stops early leaves none.
check-sdc-views:
	rm -rf $(SDC_VIEW_OUT)/sessions $(SDC_VIEW_LIBRARY) $(SDC_VIEW_OUT)/judge.log $(SDC_VIEW_OUT)/read.json
	mkdir -p $(SDC_VIEW_OUT)/sessions $(SDC_VIEW_LIBRARY)
	@for lib in $(foreach corner,$(SDC_VIEW_CORNERS),$(call sdc_view_seq,$(corner))); do \
	  zcat -f $$lib | awk '$(SDC_VIEW_UNGATE)' > $(SDC_VIEW_LIBRARY)/$$(basename $$lib .gz) || exit 1; \
	done
	@status=0; \
	for level in $(SDC_VIEW_LEVELS); do \
	  for mode in $(SDC_VIEW_MODES); do \
	    for corner in $(SDC_VIEW_CORNERS); do \
	      session=$${level}_$${mode}_$$corner; \
	      block=""; \
	      if [ $$level != $(SDC_VIEW_BLOCK) ]; then \
	        block=$(SDC_VIEW_HANDOFF)/$(SDC_VIEW_BLOCK)/$(SDC_VIEW_BLOCK)_$$(echo $$corner | tr A-Z a-z).lib; \
	      fi; \
	      echo "SDC view $$level $$mode $$corner"; \
	      SDC_VIEW_LEVEL=$$level SDC_VIEW_MODE=$$mode SDC_VIEW_CORNER=$$corner \
	      SDC_VIEW_OUT=$(SDC_VIEW_OUT)/sessions/$$session SDC_VIEW_BLOCK_LIB=$$block \
	      SDC_VIEW_NETLIST=$(SDC_VIEW_HANDOFF)/$$level/$$level.v \
	      SDC_VIEW_SPEF=$(SDC_VIEW_HANDOFF)/$$level/$$level.spef \
	      SDC_VIEW_SDC=$(SDC_VIEW_HANDOFF)/$$level/$${level}_$$mode.sdc \
	      $(foreach corner,$(SDC_VIEW_CORNERS),SDC_VIEW_LIBS_$(corner)='$(strip $(call sdc_view_libs,$(corner)))') \
	      timeout $(SDC_VIEW_TIMEOUT_S) $(LAYOUT_TOOL) -exit -no_splash -threads $(or $(THREADS),4) \
	        -log $(SDC_VIEW_OUT)/sessions/$$session.log scripts/sdc_view.tcl > /dev/null 2>&1 \
	      || { tail -20 $(SDC_VIEW_OUT)/sessions/$$session.log; status=1; }; \
	    done; \
	  done; \
	done; \
	$(SDC_VIEW_JUDGE) $(SDC_VIEW_OUT)/sessions --record $(SDC_VIEW_OUT)/read.json > $(SDC_VIEW_OUT)/judge.log; \
	verdict=$$?; \
	cat $(SDC_VIEW_OUT)/judge.log; \
	test $$verdict -eq 0 -a $$status -eq 0

# ---------------------------------------------------------------- bad input
# The tile's func view is written from the placed database, which CI has,
# and given a load on a port that the netlist lacks. The check runs on the
# placed netlist with no SPEF and no sign-off run, and must fail on the port.
SDC_VIEW_BAD      := $(SDC_VIEW_OUT)/bad
SDC_VIEW_BAD_VIEW := $(SDC_VIEW_BAD)/level/views/ddc_tile_func.sdc

$(SDC_VIEW_BAD_VIEW): export LEVEL_DIR = $(SDC_VIEW_BAD)/level
$(SDC_VIEW_BAD_VIEW): export DESIGN    = ddc_tile
$(SDC_VIEW_BAD_VIEW): export SDC_FILE  = $(TILE_SDC)
$(SDC_VIEW_BAD_VIEW): FORCE
	test -s $(TILE)/place.odb -a -s $(TILE)/place.v
	rm -rf $(SDC_VIEW_BAD) && mkdir -p $(@D)
	ln -s $(abspath $(TILE)/place.odb) $(SDC_VIEW_BAD)/level/final.odb
	$(call run_sdc_view,func)

check-sdc-views-bad: $(SDC_VIEW_BAD_VIEW)
	mkdir -p $(SDC_VIEW_BAD)/handoff/ddc_tile $(SDC_VIEW_BAD)/signoff
	ln -s $(abspath $(TILE)/place.v) $(SDC_VIEW_BAD)/handoff/ddc_tile/ddc_tile.v
	cp $< $(SDC_VIEW_BAD)/handoff/ddc_tile/ddc_tile_func.sdc
	echo 'set_load -pin_load 10 [get_ports {out_spare}]' >> $(SDC_VIEW_BAD)/handoff/ddc_tile/ddc_tile_func.sdc
	! $(MAKE) --no-print-directory -f $(SDC_VIEW_MAKEFILE) check-sdc-views SDC_VIEW_LEVELS=ddc_tile \
	    SDC_VIEW_MODES=func SDC_VIEW_HANDOFF=$(SDC_VIEW_BAD)/handoff SDC_VIEW_SIGNOFF=$(SDC_VIEW_BAD)/signoff \
	    SDC_VIEW_OUT=$(SDC_VIEW_BAD)/check > $(SDC_VIEW_BAD)/check.log 2>&1
	grep -q "^FAIL  ddc_tile func SS constraints: 1 unmatched, port 'out_spare' not found" $(SDC_VIEW_BAD)/check.log
	grep -q "^FAIL  ddc_tile func FF constraints: 1 unmatched, port 'out_spare' not found" $(SDC_VIEW_BAD)/check.log
	@echo "SDC view check failed on the view with an unmatched port"
