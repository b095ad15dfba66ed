# ============================================================================
# power_breakdown.mk : sign-off power by unit and class
# ============================================================================

BREAKDOWN_TILE ?= build/signoff/ddc_tile
BREAKDOWN_TOP  ?= build/signoff/ddc_top-eco
BREAKDOWN_OUT  ?= build/power_breakdown

POWER_BREAKDOWN := python3 scripts/power_breakdown.py

.PHONY: report-power-breakdown check-power-breakdown-bad

# ---------------------------------------------------------------- report
# Each level is read from its sign-off run. The top counts every tile with
# the tile's own run, as sign-off does, so the tile's run comes with it.
report-power-breakdown:
	@mkdir -p $(BREAKDOWN_OUT)
	@$(POWER_BREAKDOWN) $(BREAKDOWN_TILE) --liberty $(LIBS_TT) > $(BREAKDOWN_OUT)/ddc_tile.txt; \
	  status=$$?; cat $(BREAKDOWN_OUT)/ddc_tile.txt; exit $$status
	@$(POWER_BREAKDOWN) $(BREAKDOWN_TOP) --macro ddc_tile=$(BREAKDOWN_TILE) --liberty $(LIBS_TT) \
	  > $(BREAKDOWN_OUT)/ddc_top.txt; status=$$?; cat $(BREAKDOWN_OUT)/ddc_top.txt; exit $$status

# ---------------------------------------------------------------- bad inputs
# A run whose cells add up to 9% less than its total, and a copy of it with
# a line that cannot be parsed; the report must fail on each.
BREAKDOWN_BAD := tests/cases/power_breakdown

check-power-breakdown-bad:
	@rm -rf $(BREAKDOWN_OUT)/bad && mkdir -p $(BREAKDOWN_OUT)/bad
	! $(POWER_BREAKDOWN) $(BREAKDOWN_BAD) --liberty $(LIBS_TT) > $(BREAKDOWN_OUT)/bad/total.log
	grep -q "^FAIL  total power adds up to 0.0750 mW, sign-off gives 0.0825 mW" $(BREAKDOWN_OUT)/bad/total.log
	cp -r $(BREAKDOWN_BAD) $(BREAKDOWN_OUT)/bad/unparsable
	printf 'u_ctrl.stop$$_DFF_P_\tDFFHQNx1_ASAP7_75t_L\t1.5e-05\tn/a\t3.0e-09\n' \
	  >> $(BREAKDOWN_OUT)/bad/unparsable/power/instances.tsv
	! $(POWER_BREAKDOWN) $(BREAKDOWN_OUT)/bad/unparsable --liberty $(LIBS_TT) \
	  > $(BREAKDOWN_OUT)/bad/unparsable.log
	grep -q "^FAIL  .*instances.tsv:7: cannot parse" $(BREAKDOWN_OUT)/bad/unparsable.log
	@echo "power breakdown failed on its bad inputs"
