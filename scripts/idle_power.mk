# ============================================================================
# idle_power.mk : idle-to-full-load power ratio of the routed top
# ============================================================================

IDLE_TOP_NETLIST  ?= build/ddc_top/final.v
IDLE_TOP_SPEF     ?= build/ddc_top/final.spef
IDLE_TILE_NETLIST ?= build/ddc_tile/final.v
IDLE_TILE_SPEF    ?= build/ddc_tile/final.spef
IDLE_SDC          ?= constraints/ddc_top.sdc
IDLE_BENCH        ?= tb/ddc_top_tb.sv
IDLE_OUT          ?= build/idle_power

# Cycles of the workload's stimulus whose activity counts in every case:
# after the sync at line 1288, the pipeline fill and the last AXI access, up
# to the run's last edge. The runlow run has stopped the datapath before it.
IDLE_FROM_CYCLE ?= 1559
IDLE_TO_CYCLE   ?= 2559

# Limits in % (idle of full load, pins with activity from the simulation)
IDLE_LIMIT_PCT     ?= 15
IDLE_ANNOTATED_PCT ?= 95

# Four channels stopped on the workload (release 1.2), against full load;
# the bound is the request's (DDC specification, section 9.2).
IDLE_STOPPED_RUN       ?= +test=stop_workload
IDLE_STOPPED_LIMIT_PCT ?= 80

IDLE_POWER := python3 scripts/idle_power.py

.PHONY: check-idle-power check-idle-power-bad

# ---------------------------------------------------------------- measurement
check-idle-power:
	$(IDLE_POWER) run --top-netlist $(IDLE_TOP_NETLIST) --tile-netlist $(IDLE_TILE_NETLIST) \
	  --top-spef $(IDLE_TOP_SPEF) --tile-spef $(IDLE_TILE_SPEF) --sdc $(IDLE_SDC) \
	  --liberty $(LIBS_TT) --bench $(IDLE_BENCH) --tcl scripts/idle_power.tcl \
	  --simulator '$(SIMULATE)' \
	  --layout-tool '$(LAYOUT_TOOL) -exit -no_splash -threads $(or $(THREADS),4)' \
	  --from-cycle $(IDLE_FROM_CYCLE) --to-cycle $(IDLE_TO_CYCLE) \
	  --limit $(IDLE_LIMIT_PCT) --min-annotated $(IDLE_ANNOTATED_PCT) --out $(IDLE_OUT) \
	  $(if $(IDLE_STOPPED_RUN),--stopped-run '$(IDLE_STOPPED_RUN)' --stopped-limit $(IDLE_STOPPED_LIMIT_PCT))

# ---------------------------------------------------------------- bad inputs
# Run-low reports at 20% of full load, from power-up and after the fill, one
# cut off before its power section, and one whose window opens before the
# datapath stopped; the judge must fail on each.
IDLE_BAD   := tests/cases/idle_power
IDLE_JUDGE  = $(IDLE_POWER) judge --limit $(IDLE_LIMIT_PCT) --min-annotated $(IDLE_ANNOTATED_PCT)

check-idle-power-bad:
	@mkdir -p $(IDLE_OUT)/bad
	! $(IDLE_JUDGE) $(IDLE_BAD)/full.rpt $(IDLE_BAD)/idle_high.rpt $(IDLE_BAD)/runlow.rpt \
	  > $(IDLE_OUT)/bad/high.log
	grep -q "^FAIL  idle power is 20.00% of full load in case idle, above 15%" $(IDLE_OUT)/bad/high.log
	! $(IDLE_JUDGE) $(IDLE_BAD)/full.rpt $(IDLE_BAD)/idle.rpt $(IDLE_BAD)/runlow_high.rpt \
	  > $(IDLE_OUT)/bad/runlow_high.log
	grep -q "^FAIL  idle power is 20.00% of full load in case runlow, above 15%" \
	  $(IDLE_OUT)/bad/runlow_high.log
	! $(IDLE_JUDGE) $(IDLE_BAD)/full.rpt $(IDLE_BAD)/idle_cut.rpt $(IDLE_BAD)/runlow.rpt \
	  > $(IDLE_OUT)/bad/cut.log
	grep -q "^FAIL  .*idle_cut.rpt has no power section" $(IDLE_OUT)/bad/cut.log
	! $(IDLE_JUDGE) $(IDLE_BAD)/full.rpt $(IDLE_BAD)/idle.rpt $(IDLE_BAD)/runlow_early.rpt \
	  > $(IDLE_OUT)/bad/early.log
	grep -q "^FAIL  runlow: datapath stopped from cycle [0-9]*, after the window opens at 1560" \
	  $(IDLE_OUT)/bad/early.log
	! $(IDLE_JUDGE) $(IDLE_BAD)/full_tiles.rpt $(IDLE_BAD)/idle.rpt $(IDLE_BAD)/runlow_tiles.rpt \
	  --stopped $(IDLE_BAD)/stopped_high.rpt --stopped-limit $(IDLE_STOPPED_LIMIT_PCT) \
	  > $(IDLE_OUT)/bad/stopped.log
	grep -q "^FAIL  power with 4 channels stopped is 90.00% of full load, above 80%" \
	  $(IDLE_OUT)/bad/stopped.log
	@echo "idle power check failed on its bad inputs"
