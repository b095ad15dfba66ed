# ============================================================================
# Makefile : DDC implementation from RTL to GDS
# ============================================================================
THREADS ?= 4
export THREADS

include flow/platform.mk
include tools/tools.mk
include flow/ddc_tile.mk
include flow/ddc_top.mk
include scripts/checks.mk
include scripts/flat_timing.mk
include scripts/sdc_view.mk
include scripts/liberty_view.mk
include scripts/idle_power.mk
include scripts/exit_evidence.mk
include scripts/hold_cells.mk
include scripts/lef_view.mk
include scripts/signoff.mk
include scripts/formal.mk
include scripts/crossing.mk
include scripts/power_breakdown.mk

STAMP    := flow/stamp.py
settings  = $(foreach name,$(1),$(name)='$($(name))')

# signoff_files CONFIG: the sign-off configuration, the files that it
# includes and its design file
signoff_files = $(shell python3 -c "import sys, tomllib; data = tomllib.load(open(sys.argv[1], 'rb')); \
                  include = data.get('include', []); \
                  print(sys.argv[1], *([include] if isinstance(include, str) else include), data.get('design', ''))" $(1))

# ---------------------------------------------------------------- what each stage follows
SYNTH_SETTINGS     = DESIGN SDC_FILE SYNTH_SOURCES SYNTH_LEAK_PRICE SYNTH_BLACKBOXES \
                     SYNTH_PARAMS SYNTH_KEEP_HIERARCHY DONT_USE_CELLS SLVT_CAP
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MIN_ROUTING_LAYER \
                     MAX_ROUTING_LAYER PIN_EDGE PIN_LAYERS STRAP_WIDTH STRAP_SPACING \
                     STRAP_PITCH STRAP_OFFSET NUM_TILES LAYOUT_DONT_USE \
                     CHANNEL_WIDTH SPINE_HEIGHT $(LEVEL_FLOORPLAN_SETTINGS)
PLACE_SETTINGS     = PLACE_DENSITY GPL_TIMING_DRIVEN REPAIR_TIMING PLACE_SETUP_MARGIN \
                     SETUP_REPAIR_OPTIONS SCAN_CHAINS SCAN_TAIL_CLOCKS SLVT_CAP LAYOUT_DONT_USE THREADS
CTS_SETTINGS       = REPAIR_CORNERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                     CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_MAX_SLEW SETUP_MARGIN \
                     HOLD_MARGIN HOLD_REPAIR_STAGES SETUP_REPAIR_OPTIONS SLVT_CAP LAYOUT_DONT_USE \
                     THREADS $(LEVEL_CTS_SETTINGS)
GRT_SETTINGS       = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                     GRT_ADJUSTMENTS GRT_SLACK_LIMIT SETUP_MARGIN GRT_HOLD_MARGIN HOLD_REPAIR_STAGES \
                     HOLD_REPAIR_OPTIONS SETUP_REPAIR_OPTIONS SLVT_CAP LAYOUT_DONT_USE THREADS $(LEVEL_GRT_SETTINGS)
RECOVER_SETTINGS   = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_ADJUSTMENTS \
                     RECOVER_MARGIN RECOVER_HOLD_MARGIN SLVT_CAP LAYOUT_DONT_USE THREADS
ROUTE_SETTINGS     = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE THREADS
CLOCK_SETTINGS     = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRIM_BUFFERS \
                     CLOCK_PAD_BUFFER CLOCK_PAD_STEP CLOCK_GROUP_OFFSETS CTS_MAX_SLEW LAYOUT_DONT_USE THREADS
HOLD_SETTINGS      = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_HOLD_REPAIR ECO_HOLD_MARGIN \
                     HOLD_REPAIR_OPTIONS LAYOUT_DONT_USE THREADS
ECO_SETTINGS       = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
                     SETUP_REPAIR_OPTIONS LAYOUT_DONT_USE THREADS
FINAL_SETTINGS     = REPAIR_CORNERS FILL_CELLS LAYOUT_DONT_USE THREADS

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/load.tcl flow/timing.tcl flow/floorplan.py \
                    flow/pins.py flow/scan_swap.tcl flow/fences.tcl
PLACE_SCRIPTS     = flow/place.tcl flow/repair_ends.tcl flow/load.tcl flow/timing.tcl flow/scan_chain.tcl \
                    flow/scan_stitch.py flow/clock_branch.tcl flow/vt_cap.tcl
CTS_SCRIPTS       = flow/cts.tcl flow/repair_ends.tcl flow/load.tcl flow/timing.tcl flow/tree_timing.tcl \
                    flow/reports.tcl flow/vt_cap.tcl
GRT_SCRIPTS       = flow/grt.tcl flow/repair_ends.tcl flow/load.tcl flow/timing.tcl flow/tree_timing.tcl \
                    flow/reports.tcl flow/vt_cap.tcl
RECOVER_SCRIPTS   = flow/recover.tcl flow/load.tcl flow/timing.tcl flow/tree_timing.tcl \
                    flow/reports.tcl
ROUTE_SCRIPTS     = flow/route.tcl flow/load.tcl flow/timing.tcl flow/tree_timing.tcl
CLOCK_SCRIPTS     = flow/eco_clock.tcl flow/clock_groups.tcl flow/load.tcl flow/timing.tcl \
                    flow/tree_timing.tcl
HOLD_SCRIPTS      = flow/eco_hold.tcl flow/signoff_spef.tcl flow/load.tcl flow/timing.tcl \
                    flow/tree_timing.tcl
ECO_SCRIPTS       = flow/eco_setup.tcl flow/eco_find.tcl flow/eco_slow.tcl flow/eco_fast.tcl flow/eco.tcl flow/signoff_spef.tcl \
                    flow/load.tcl flow/timing.tcl \
                    flow/tree_timing.tcl flow/reports.tcl
FINAL_SCRIPTS     = flow/final.tcl flow/load.tcl flow/timing.tcl flow/tree_timing.tcl \
                    flow/reports.tcl
VIEW_SCRIPTS      = flow/views.tcl flow/load.tcl flow/timing.tcl flow/tree_timing.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-recover tile-route tile-final tile-views \
        tile-equivalence top-synth top-floorplan top-place top-cts top-recover top-route top-final \
        top-views views tile-deliverables top-deliverables tile-handoff top-handoff handoff clean FORCE

.DEFAULT_GOAL := views

# ============================================================================
# Targets
# ============================================================================
tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place:     $(TILE)/place.def $(TILE)/place.png
tile-cts:       $(TILE)/cts.odb
tile-recover:   $(TILE)/recover.odb
tile-route:     $(TILE)/route.odb
tile-final:     $(TILE)/final.def $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.png
tile-views:     $(TILE_VIEWS)
tile-equivalence:   $(TILE)/equivalence.pass

top-synth:      $(TOP)/synth.v
top-floorplan:  $(TOP)/floorplan.odb
top-place:      $(TOP)/place.def $(TOP)/place.png
top-cts:        $(TOP)/cts.odb
top-recover:    $(TOP)/recover.odb
top-route:      $(TOP)/route.odb
top-final:      $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.png
top-views:      $(TOP_VIEWS)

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

# ---------------------------------------------------------------- clock tree
build/%/cts.stamp: build/%/place.odb $(CTS_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,$(CTS_SETTINGS))

build/%/cts.odb: build/%/cts.stamp
	$(call run_layout,cts)
	@cat $(@D)/reports/cts_timing.rpt

# ---------------------------------------------------------------- global route
build/%/grt.stamp: build/%/cts.odb $(GRT_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,$(GRT_SETTINGS))

build/%/grt.odb: build/%/grt.stamp
	$(call run_layout,grt)
	@cat $(@D)/reports/grt_timing.rpt

# ---------------------------------------------------------------- power recovery
build/%/recover.stamp: build/%/grt.odb $(RECOVER_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,$(RECOVER_SETTINGS))

build/%/recover.odb: build/%/recover.stamp
	$(call run_layout,recover)
	@grep -h "^recover:" $(@D)/logs/recover.log
	@cat $(@D)/reports/recover_timing.rpt

# ---------------------------------------------------------------- detailed route
build/%/route.stamp: build/%/recover.odb $(ROUTE_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,$(ROUTE_SETTINGS))

build/%/route.odb: build/%/route.stamp
	$(call run_layout,route)

# ---------------------------------------------------------------- clock balance
# A level with a clock structure of its own balances its groups again on
# extracted wires; at the tile the database passes through.
build/%/clock_trim.stamp: build/%/route.odb $(CLOCK_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) $(MACRO_LIBS_SS) -- $(call settings,$(CLOCK_SETTINGS))

build/%/clock_trim.odb: build/%/clock_trim.stamp
	$(call run_layout,eco_clock)

build/%/clock_trim.def: build/%/clock_trim.odb ;

# ---------------------------------------------------------------- final repair on sign-off's extraction
# Hold and then setup are repaired on the routed database against the SPEF
# that sign-off's extraction writes of it, and the pair runs twice, each on a
# new extraction of the incrementally routed result:
#   clock_trim -> clock    hold, on the extraction of clock_trim
#   clock      -> eco      setup, hold cells out of late paths, on that of clock
#   eco        -> hold2    hold again, on that of eco
#   hold2      -> repair   setup again, on that of hold2
# Each sign-off extraction runs alone in a folder of its own, sx_STAGE.
REPAIR_STAGES := clock_trim clock eco hold2

define signoff_extraction
build/%/sx_$(1).stamp: build/%/$(1).def FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(RCX_RULES) $$(TECH_LEF) $$(SC_LEFS) $$(MACRO_LEFS) \
	  $$(call signoff_files,signoff/$$*.toml) -- $$(call settings,DESIGN)

build/%/sx_$(1)/parasitics/SS.spef: build/%/sx_$(1).stamp
	@mkdir -p build/$$*/logs
	signoff run signoff/$$*.toml --only parasitics -D layout=$(1) --out build/$$*/sx_$(1) -j $$(THREADS) \
	  > build/$$*/logs/sx_$(1).log 2>&1; status=$$$$?; \
	grep -h "^PASS  parasitics" build/$$*/logs/sx_$(1).log || status=1; \
	if [ $$$$status -ne 0 ] || [ ! -s build/$$*/sx_$(1)/parasitics/SS.spef ] || \
	   [ ! -s build/$$*/sx_$(1)/parasitics/FF.spef ]; then \
	  tail -20 build/$$*/logs/sx_$(1).log; exit 1; fi

# The run writes every corner's file. A rule with both files as its targets
# had make run it again for the second one in every later call.
build/%/sx_$(1)/parasitics/FF.spef: build/%/sx_$(1)/parasitics/SS.spef ;
endef
$(foreach stage,$(REPAIR_STAGES),$(eval $(call signoff_extraction,$(stage))))

# repair_stage OUT,IN,SCRIPTS,SETTINGS,SESSIONS
define repair_stage
build/%/$(1).stamp: build/%/$(2).odb build/%/sx_$(2)/parasitics/SS.spef build/%/sx_$(2)/parasitics/FF.spef \
                    $(3) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(SDC_FILE) $$(MACRO_LIBS_SS) $$(MACRO_LIBS_FF) -- \
	  $$(call settings,$(4))

build/%/$(1).odb: export REPAIR_IN   = $(2)
build/%/$(1).odb: export REPAIR_OUT  = $(1)
build/%/$(1).odb: export REPAIR_SPEF = $$(@D)/sx_$(2)/parasitics
build/%/$(1).odb: build/%/$(1).stamp
	$$(call run_layout,$(word 1,$(5)))
	$$(if $(word 2,$(5)),$$(call run_layout,$(word 2,$(5))))
	$$(if $(word 3,$(5)),$$(call run_layout,$(word 3,$(5))))
	$$(if $(word 4,$(5)),$$(call run_layout,$(word 4,$(5))))
	@test -s $$@

build/%/$(1).def: build/%/$(1).odb ;
endef

$(eval $(call repair_stage,clock,clock_trim,$(HOLD_SCRIPTS),$(HOLD_SETTINGS),eco_hold))
$(eval $(call repair_stage,eco,clock,$(ECO_SCRIPTS),$(ECO_SETTINGS),eco_setup eco_slow eco_fast eco))
$(eval $(call repair_stage,hold2,eco,$(HOLD_SCRIPTS),$(HOLD_SETTINGS),eco_hold))
$(eval $(call repair_stage,repair,hold2,$(ECO_SCRIPTS),$(ECO_SETTINGS),eco_setup eco_slow eco_fast eco))

# ---------------------------------------------------------------- fill and final views
build/%/final.stamp: build/%/repair.odb $(FINAL_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,$(FINAL_SETTINGS))

build/%/final.odb: build/%/final.stamp
	$(call run_layout,final)
	@cat $(@D)/reports/final_timing.rpt

# The stage writes these after its database. As further targets of the stage's
# own rule they had the stage run again whenever a second one of them was
# asked for in the same call.
build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;

# The stream and the picture follow content like the stages, so that a fresh
# checkout of the same design does not write them again.
build/%/gds.stamp: build/%/final.def flow/gds.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  $(SC_GDS) $(MACRO_GDS) -- $(call settings,DESIGN)

build/%/final.gds: build/%/gds.stamp
	$(call run_stream,$(@D)/final.def,$@)

build/%/picture.stamp: build/%/final.def flow/picture.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/%/final.png: build/%/picture.stamp
	PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ $(run_picture)

# The level with the cells that the power recovery changed marked
build/%/recover_cells.png: build/%/final.def build/%/recover.odb flow/marked_picture.py
	PICTURE_DEF=$(@D)/final.def PICTURE_CELLS=$(@D)/reports/recover_cells.txt PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(SC_LEFS) $(MACRO_LEFS)" $(STREAM_TOOL) -zz -r flow/marked_picture.py \
	  > $(@D)/logs/recover_picture.log 2>&1 || { tail -20 $(@D)/logs/recover_picture.log; exit 1; }
	@grep -h "^marked_picture" $(@D)/logs/recover_picture.log

build/%/clock.png: build/%/picture.stamp
	PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ PICTURE_NETS=clock $(run_picture)

# ---------------------------------------------------------------- sign-off extraction
# The timing views are characterised on the parasitics that sign-off extracts
# and the hand-off delivers. The sign-off command runs its parasitics check
# alone, in a folder of its own that every run empties, so a failed run
# leaves no SPEF behind.
build/%/extraction.stamp: build/%/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(RCX_RULES) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  signoff/$*.toml signoff/$*.limits.toml signoff/$*_flow.toml -- $(call settings,DESIGN)

build/%/extraction/parasitics/SS.spef: build/%/extraction.stamp
	@mkdir -p build/$*/logs
	signoff run signoff/$*.toml --only parasitics --out build/$*/extraction -j $(THREADS) \
	  > build/$*/logs/extraction.log 2>&1; status=$$?; \
	grep -h "^PASS  parasitics" build/$*/logs/extraction.log || status=1; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 build/$*/logs/extraction.log; rm -f $@; exit 1; fi

# ---------------------------------------------------------------- tile views
$(TILE)/views.stamp: $(TILE)/$(TILE_VIEW_SOURCE).odb $(TILE_VIEW_SPEF) $(VIEW_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,DESIGN VIEW_SOURCE ABSTRACT_OPTIONS)

$(TILE)/views/ddc_tile.lef: $(TILE)/views.stamp
	mkdir -p $(@D)
	$(call run_view,lef)

$(TILE)/views/ddc_tile_%.lib: $(TILE)/views.stamp
	mkdir -p $(@D)
	$(call run_view,$*)

# ---------------------------------------------------------------- top views
$(TOP)/views.stamp: $(TOP)/final.odb $(TOP_VIEW_SPEF) $(VIEW_SCRIPTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,DESIGN VIEW_SOURCE ABSTRACT_OPTIONS)

$(TOP)/views/ddc_top.lef: $(TOP)/views.stamp
	mkdir -p $(@D)
	$(call run_view,lef)

$(TOP)/views/ddc_top_%.lib: $(TOP)/views.stamp
	mkdir -p $(@D)
	$(call run_view,$*)

# ---------------------------------------------------------------- plain SDC of each level
build/%/views/sdc.stamp: build/%/final.odb flow/sdc_view.tcl flow/load.tcl FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) -- $(call settings,DESIGN)

$(TILE)/views/ddc_tile_%.sdc: $(TILE)/views/sdc.stamp
	$(call run_sdc_view,$*)

$(TOP)/views/ddc_top_%.sdc: $(TOP)/views/sdc.stamp
	$(call run_sdc_view,$*)

# ============================================================================
# Hand-off
# ============================================================================
# GDS, LEF, Liberty at each corner, netlist, SPEF and plain SDC of each mode,
# collected in build/handoff/LEVEL once the sign-off runs have been made. The
# SPEF is sign-off's extraction, on which the Liberty views were characterised.
# It must equal the extraction that the level's sign-off run timed, but for the
# date line (the run's SS, TT and FF files differ only in the date). The
# layout's own extraction read the top's hold at SS 3.6 ps apart from it in
# run r14, and views characterised on it differed from the delivered SPEF by
# up to 6.7 ps at SS in run r15.
HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff
SAME_SPEF := python3 scripts/same_bytes.py --except-prefix '*DATE'

handoff_files = $(addprefix build/$(1)/,final.gds final.v extraction/parasitics/SS.spef) \
                $(addprefix build/$(1)/views/$(1),.lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)

define collect_handoff
test -s $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef || \
  { echo "FAIL  no $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef: the level's sign-off run has not been made"; exit 1; }
$(SAME_SPEF) build/$(1)/extraction/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef || \
  { echo "FAIL  the views' extraction of $(1) differs from the one that its sign-off run timed"; exit 1; }
rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
cp build/$(1)/extraction/parasitics/SS.spef $(HANDOFF)/$(1)/$(1).spef
cp $(addprefix build/$(1)/views/$(1),.lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc) $(HANDOFF)/$(1)/
ls -l $(HANDOFF)/$(1)
endef

tile-deliverables: $(call handoff_files,ddc_tile)
top-deliverables: $(call handoff_files,ddc_top)
views: tile-deliverables top-deliverables

tile-handoff: $(call handoff_files,ddc_tile)
	$(call collect_handoff,ddc_tile)

top-handoff: $(call handoff_files,ddc_top)
	$(call collect_handoff,ddc_top)

handoff: tile-handoff top-handoff

# ---------------------------------------------------------------- equivalence
$(TILE)/equivalence.pass: $(TILE)/place.v $(TILE)/synth.v $(TILE_SOURCES)
	rm -f $@
	$(EQUIVALENCE)
	touch $@

FORCE:

# Stamps and stage products stay when make passes through them.
.SECONDARY:
