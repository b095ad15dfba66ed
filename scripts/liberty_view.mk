# ============================================================================
# liberty_view.mk : Liberty views against the delivered netlist
# ============================================================================

LIBERTY_VIEW_HANDOFF   ?= build/handoff
LIBERTY_VIEW_OUT       ?= build/view_checks/liberty
LIBERTY_VIEW_LEVELS    ?= ddc_tile ddc_top
LIBERTY_VIEW_CORNERS   ?= SS TT FF
LIBERTY_VIEW_TIMEOUT_S ?= 900

# Limit in ps on the difference between model and netlist, per group figure.
# Both sides are timed on the delivered SPEF, on which the views were
# characterised, so what remains is the model's own reduction of each port's
# paths to one arc: at most 1.05 ps in the top (AXI4-Lite clock-to-output,
# SS) and 0.60 ps in the tile on run r16's layouts, and 2.4 ps in the top
# (ADC setup at TT) on run r15's. The limit adds margin for other layouts.
LIBERTY_VIEW_TOLERANCE ?= 4

# Models of the blocks that each level's netlist instantiates
LIBERTY_VIEW_BLOCKS_ddc_top  := ddc_tile
LIBERTY_VIEW_BLOCKS_ddc_tile :=

.PHONY: check-liberty-views check-liberty-views-bad

# ---------------------------------------------------------------- sessions
# liberty_view HANDOFF,OUT,LEVEL,CORNERS: three sessions at each corner. The
# netlist with the SDC view gives the clock arrival at each reference pin,
# which is folded into the port delays. The netlist and the model in a
# wrapper are then timed on the folded delays.
# Both sides keep the SDC's derates and uncertainty. The model's setup and
# hold values include the derates, which the SDC's delay derates do not
# touch again, while its clock-to-output arcs carry none and take them from
# the SDC once, as the netlist's cells do. Neither view includes the
# uncertainty, so each side adds it at its own checks.
define liberty_view
rm -rf $(2) && mkdir -p $(2); \
level=$(3); delivered=$(1)/$$level; \
netlist=$$delivered/$$level.v; sdc=$$delivered/$${level}_func.sdc; spef=$$delivered/$$level.spef; \
test -s $$spef || spef=""; status=0; inputs=""; \
session() { \
  side=$$1; reports=$(2)/$$corner/$$side; shift; mkdir -p $$reports; \
  env "$$@" VIEW_SIDE=$$side VIEW_CORNER=$$corner VIEW_OUT=$$reports VIEW_CELL_LIBS="$$cell_libs" \
    timeout $(LIBERTY_VIEW_TIMEOUT_S) $(LAYOUT_TOOL) -exit -no_splash -threads $(or $(THREADS),4) \
    -log $$reports.log scripts/liberty_view.tcl > /dev/null 2>&1 || { tail -20 $$reports.log; status=1; }; \
}; \
for corner in $(4); do \
  echo "liberty view $$level $$corner"; \
  lower=$$(echo $$corner | tr A-Z a-z); folder=$(2)/$$corner; mkdir -p $$folder; \
  eval cell_libs=\"\$$LIBS_$$corner\"; \
  blocks="$(foreach block,$(LIBERTY_VIEW_BLOCKS_$(3)),$(1)/$(block)/$(block)_$$lower.lib)"; \
  model=$$delivered/$${level}_$$lower.lib; \
  session reference VIEW_MODELS="$$blocks" VIEW_NETLIST=$$netlist VIEW_TOP=$$level \
    VIEW_SPEF="$$spef" VIEW_SDC=$$sdc; \
  python3 scripts/liberty_view.py constraints $$sdc --arrivals $$folder/reference/reference_pins.tsv \
    --output $$folder/constraints.sdc || status=1; \
  session netlist VIEW_MODELS="$$blocks" VIEW_NETLIST=$$netlist VIEW_TOP=$$level \
    VIEW_SPEF="$$spef" VIEW_SDC=$$folder/constraints.sdc; \
  python3 scripts/liberty_view.py wrapper $$model --cell $$level --module $${level}_wrapper \
    --output $$folder/wrapper.v || status=1; \
  session model VIEW_MODELS=$$model VIEW_NETLIST=$$folder/wrapper.v VIEW_TOP=$${level}_wrapper \
    VIEW_SPEF="" VIEW_SDC=$$folder/constraints.sdc; \
  inputs="$$inputs $$blocks $$model"; \
done; \
python3 scripts/liberty_view.py judge $(2) --level $$level --corners $(4) \
  --tolerance $(LIBERTY_VIEW_TOLERANCE) --record $(2)/read.json --check "check-liberty-views $$level" \
  --inputs $$netlist $$sdc $$inputs --optional $$delivered/$$level.spef > $(2)/judge.log; \
verdict=$$?; \
cat $(2)/judge.log; \
test $$verdict -eq 0 -a $$status -eq 0
endef

# Each level in a folder of its own, the tile's first. The top's netlist
# takes the delivered tile model at each corner.
check-liberty-views:
	@failed=0; \
	$(foreach level,$(LIBERTY_VIEW_LEVELS),( $(call liberty_view,$(LIBERTY_VIEW_HANDOFF),$(LIBERTY_VIEW_OUT)/$(level),$(level),$(LIBERTY_VIEW_CORNERS)) ) || failed=1;) \
	test $$failed -eq 0

# ---------------------------------------------------------------- bad input
# The placed tile, with its func SDC view written from place.odb, no SPEF, and
# a copy of its model at one corner without the setup arcs of the ADC pins.
# The check must fail and name the ADC group's missing arc.
LIBERTY_VIEW_BAD_OUT     ?= build/view_checks/liberty_bad
LIBERTY_VIEW_BAD_HANDOFF := $(LIBERTY_VIEW_BAD_OUT)/handoff
LIBERTY_VIEW_BAD_CORNER  := SS
LIBERTY_VIEW_BAD_MODEL   := build/ddc_tile/views/ddc_tile_ss.lib
LIBERTY_VIEW_BAD_PINS    := adc_data[*] adc_valid

check-liberty-views-bad:
	@for input in build/ddc_tile/place.v build/ddc_tile/place.odb $(LIBERTY_VIEW_BAD_MODEL); do \
	  test -s $$input || { echo "FAIL  Liberty view bad case: $$input is missing"; exit 1; }; \
	done
	rm -rf $(LIBERTY_VIEW_BAD_OUT)
	mkdir -p $(LIBERTY_VIEW_BAD_OUT)/level/views $(LIBERTY_VIEW_BAD_HANDOFF)/ddc_tile
	ln -s $(abspath build/ddc_tile/place.odb) $(LIBERTY_VIEW_BAD_OUT)/level/final.odb
	DESIGN=ddc_tile LEVEL_DIR=$(LIBERTY_VIEW_BAD_OUT)/level SDC_FILE=constraints/ddc_tile.sdc SDC_MODE=func \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(or $(THREADS),4) -log $(LIBERTY_VIEW_BAD_OUT)/sdc_func.log \
	  flow/sdc_view.tcl > /dev/null 2>&1 || { tail -20 $(LIBERTY_VIEW_BAD_OUT)/sdc_func.log; exit 1; }
	cp $(LIBERTY_VIEW_BAD_OUT)/level/views/ddc_tile_func.sdc $(LIBERTY_VIEW_BAD_HANDOFF)/ddc_tile/
	cp build/ddc_tile/place.v $(LIBERTY_VIEW_BAD_HANDOFF)/ddc_tile/ddc_tile.v
	python3 scripts/liberty_view.py remove-arcs $(LIBERTY_VIEW_BAD_MODEL) \
	  --pins $(foreach pattern,$(LIBERTY_VIEW_BAD_PINS),'$(pattern)') --timing-type setup_rising \
	  --output $(LIBERTY_VIEW_BAD_HANDOFF)/ddc_tile/$(notdir $(LIBERTY_VIEW_BAD_MODEL))
	@! { $(call liberty_view,$(LIBERTY_VIEW_BAD_HANDOFF),$(LIBERTY_VIEW_BAD_OUT)/check,ddc_tile,$(LIBERTY_VIEW_BAD_CORNER)); } \
	  > $(LIBERTY_VIEW_BAD_OUT)/check.log 2>&1
	grep -q "^FAIL  ADC setup from inputs $(LIBERTY_VIEW_BAD_CORNER): no path in the model" \
	  $(LIBERTY_VIEW_BAD_OUT)/check/judge.log
	grep -q "^FAIL  parasitics $(LIBERTY_VIEW_BAD_CORNER): the netlist was timed without SPEF" \
	  $(LIBERTY_VIEW_BAD_OUT)/check/judge.log
	grep -q '"verdict": "FAIL"' $(LIBERTY_VIEW_BAD_OUT)/check/read.json
	@echo "Liberty view check failed on the tile model without the ADC setup arcs"

# ---------------------------------------------------------------- view on a foreign SPEF
# The placed tile stands in for the routed one, and a SPEF that holds only a
# net the tile lacks stands in for its extraction. The timing view must stop
# on the loaded nets that are left without parasitics, and write no model.
LIBERTY_SPEF_BAD_OUT  ?= build/view_checks/liberty_spef_bad
LIBERTY_SPEF_BAD_SPEF := $(LIBERTY_SPEF_BAD_OUT)/foreign.spef

.PHONY: check-liberty-spef-bad

check-liberty-spef-bad:
	@test -s build/ddc_tile/place.odb || { echo "FAIL  view SPEF bad case: build/ddc_tile/place.odb is missing"; exit 1; }
	rm -rf $(LIBERTY_SPEF_BAD_OUT)
	mkdir -p $(LIBERTY_SPEF_BAD_OUT)/level/views $(LIBERTY_SPEF_BAD_OUT)/level/reports
	ln -s $(abspath build/ddc_tile/place.odb) $(LIBERTY_SPEF_BAD_OUT)/level/final.odb
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "ddc_tile"' '*DIVIDER /' '*DELIMITER :' \
	  '*BUS_DELIMITER []' '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
	  '*D_NET no_such_net 0.001' '*CONN' '*END' > $(LIBERTY_SPEF_BAD_SPEF)
	! VIEW=ss DESIGN=ddc_tile LEVEL_DIR=$(LIBERTY_SPEF_BAD_OUT)/level VIEW_SOURCE=final \
	  VIEW_SPEF=$(LIBERTY_SPEF_BAD_SPEF) SDC_FILE=constraints/ddc_tile.sdc \
	  $(LAYOUT_TOOL) -exit -no_splash -threads $(or $(THREADS),4) -log $(LIBERTY_SPEF_BAD_OUT)/views_ss.log \
	  flow/views.tcl > /dev/null 2>&1
	grep -q "[1-9][0-9]* loaded nets lack parasitics in $(LIBERTY_SPEF_BAD_SPEF)" $(LIBERTY_SPEF_BAD_OUT)/views_ss.log
	test ! -e $(LIBERTY_SPEF_BAD_OUT)/level/views/ddc_tile_ss.lib
	@echo "the tile's timing view stopped on a SPEF that misses its nets"
