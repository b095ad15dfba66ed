# ============================================================================
# Makefile : DDC implementation from RTL to placed tile and top
# ============================================================================
THREADS ?= 4
export THREADS

include flow/platform.mk
include tools/tools.mk
include flow/ddc_tile.mk
include flow/ddc_top.mk
include scripts/checks.mk

STAMP    := flow/stamp.py
settings  = $(foreach name,$(1),$(name)='$($(name))')

# ---------------------------------------------------------------- what each stage follows
SYNTH_SETTINGS     = DESIGN SDC_FILE SYNTH_SOURCES SYNTH_LEAK_PRICE SYNTH_BLACKBOXES \
                     SYNTH_PARAMS SYNTH_KEEP_HIERARCHY DONT_USE_CELLS SLVT_CAP
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MIN_ROUTING_LAYER \
                     MAX_ROUTING_LAYER PIN_EDGE PIN_LAYERS STRAP_WIDTH STRAP_SPACING \
                     STRAP_PITCH STRAP_OFFSET NUM_TILES LAYOUT_DONT_USE \
                     CHANNEL_WIDTH SPINE_HEIGHT
PLACE_SETTINGS     = PLACE_DENSITY GPL_TIMING_DRIVEN REPAIR_TIMING SCAN_CHAINS \
                     SCAN_TAIL_CLOCKS SLVT_CAP LAYOUT_DONT_USE THREADS

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/load.tcl flow/timing.tcl flow/floorplan.py \
                    flow/pins.py flow/scan_swap.tcl flow/fences.tcl
PLACE_SCRIPTS     = flow/place.tcl flow/load.tcl flow/timing.tcl flow/scan_chain.tcl \
                    flow/scan_stitch.py flow/vt_cap.tcl
VIEW_SCRIPTS      = flow/views.tcl flow/load.tcl flow/timing.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-equivalence \
        top-synth top-floorplan top-place clean FORCE

# ============================================================================
# Targets
# ============================================================================
tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place:     $(TILE)/place.def $(TILE)/place.png
tile-views:     $(TILE_VIEWS)
tile-equivalence:   $(TILE)/equivalence.pass

top-synth:      $(TOP)/synth.v
top-floorplan:  $(TOP)/floorplan.odb
top-place:      $(TOP)/place.def $(TOP)/place.png

clean:
	rm -rf $(TILE) $(TOP)

# ============================================================================
# Stages
# ============================================================================
# Each stage waits on a stamp of its inputs' checksums, which changes only
# when their content does.

# ---------------------------------------------------------------- synthesis
build/%/synth.stamp: FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(call settings,$(SYNTH_SETTINGS))

build/%/synth.v: build/%/synth.stamp
	$(SYNTHESIZE)

# ---------------------------------------------------------------- floorplan
build/%/floorplan.stamp: build/%/synth.v $(FLOORPLAN_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(PDN_SCRIPT) $(SDC_FILE) -- \
	  $(call settings,$(FLOORPLAN_SETTINGS))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call run_layout,floorplan)

# ---------------------------------------------------------------- placement
build/%/place.stamp: build/%/floorplan.odb $(PLACE_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,$(PLACE_SETTINGS))

build/%/place.odb build/%/place.def build/%/place.v: build/%/place.stamp
	$(call run_layout,place)
	flow/vt_share.py $(@D)/place.def --cap $(SLVT_CAP) --report $(@D)/reports/place_vt.rpt
	@cat $(@D)/reports/place_timing.rpt

build/%/place.png: build/%/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(run_picture)

# ---------------------------------------------------------------- tile views
$(TILE)/views.stamp: $(TILE)/place.odb $(VIEW_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,DESIGN)

$(TILE)/views/ddc_tile.lef: $(TILE)/views.stamp
	mkdir -p $(@D)
	$(call run_view,lef)

$(TILE)/views/ddc_tile_%.lib: $(TILE)/views.stamp
	mkdir -p $(@D)
	$(call run_view,$*)

# ---------------------------------------------------------------- equivalence
$(TILE)/equivalence.pass: $(TILE)/place.v $(TILE)/synth.v $(TILE_SOURCES)
	rm -f $@
	$(EQUIVALENCE)
	touch $@

FORCE:

# Stamps and stage products stay when make passes through them.
.SECONDARY:
