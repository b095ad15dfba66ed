# ============================================================================
# lef_view.mk : LEF abstracts against their levels' final DEF
# ============================================================================

LEF_VIEW_LEVELS   ?= ddc_tile ddc_top
LEF_VIEW_HANDOFF  ?= build/handoff
LEF_VIEW_LEF      ?= $(LEF_VIEW_HANDOFF)/%/%.lef
LEF_VIEW_DEF      ?= build/%/final.def
LEF_VIEW_OUT      ?= build/view_checks/lef
LEF_VIEW_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: check-lef-views check-lef-views-bad

# ---------------------------------------------------------------- hand-off views
# A % in LEF_VIEW_LEF and LEF_VIEW_DEF stands for the level.
check-lef-views:
	python3 scripts/lef_view.py --record $(LEF_VIEW_OUT)/read.json \
	  $(foreach level,$(LEF_VIEW_LEVELS),\
	    --level $(level) $(subst %,$(level),$(LEF_VIEW_LEF) $(LEF_VIEW_DEF)))

# ---------------------------------------------------------------- bad input
# CI routes nothing, so the tile's abstract of the placed database stands in
# for the hand-off. It must equal place.def, and so must the abstract of one
# pin in each orientation on a die off the origin. A copy of the tile's
# abstract with adc_data[0] moved to M2 must fail on that pin.
LEF_VIEW_BAD   := $(LEF_VIEW_OUT)/bad
LEF_VIEW_CASES := tests/cases/lef_view
LEF_VIEW_RUN    = $(MAKE) --no-print-directory -f $(LEF_VIEW_MAKEFILE) check-lef-views \
                  LEF_VIEW_LEVELS=$(1) LEF_VIEW_LEF=$(2) LEF_VIEW_DEF=$(3) LEF_VIEW_OUT=$(4)

check-lef-views-bad:
	@mkdir -p $(LEF_VIEW_BAD)/ddc_tile
	$(call LEF_VIEW_RUN,ddc_tile,build/%/views/%.lef,build/%/place.def,$(LEF_VIEW_BAD)/placed)
	$(call LEF_VIEW_RUN,orientations,$(LEF_VIEW_CASES)/%.lef,$(LEF_VIEW_CASES)/%.def,$(LEF_VIEW_BAD)/turned)
	sed '/^  PIN adc_data\[0\]$$/,/^  END adc_data\[0\]$$/s/LAYER M[0-9] ;/LAYER M2 ;/' \
	  build/ddc_tile/views/ddc_tile.lef > $(LEF_VIEW_BAD)/ddc_tile/ddc_tile.lef
	! cmp -s build/ddc_tile/views/ddc_tile.lef $(LEF_VIEW_BAD)/ddc_tile/ddc_tile.lef
	! $(call LEF_VIEW_RUN,ddc_tile,$(LEF_VIEW_BAD)/%/%.lef,build/%/place.def,$(LEF_VIEW_BAD)) \
	  > $(LEF_VIEW_BAD)/check.log
	grep -q "^FAIL  ddc_tile: pin adc_data\[0\] M2 .* in the LEF only" $(LEF_VIEW_BAD)/check.log
	grep -q "^FAIL  ddc_tile: pin adc_data\[0\] M[0-9] .* in place.def only" $(LEF_VIEW_BAD)/check.log
	grep -q '"verdict": "FAIL"' $(LEF_VIEW_BAD)/read.json
	@echo "LEF view check failed on the moved pin"
