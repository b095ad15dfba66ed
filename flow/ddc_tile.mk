# ============================================================================
# ddc_tile.mk : layout settings of the DDC tile
# ============================================================================
TILE := build/ddc_tile

# ---------------------------------------------------------------- sources
TILE_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC     := constraints/ddc_tile.sdc

$(TILE)/%: export DESIGN           = ddc_tile
$(TILE)/%: export LEVEL_DIR        = $(TILE)
$(TILE)/%: export SDC_FILE         = $(TILE_SDC)
$(TILE)/%: export SYNTH_SOURCES    = $(TILE_SOURCES)
$(TILE)/%: export SYNTH_BLACKBOXES =
$(TILE)/%: export SYNTH_PARAMS     =

# ---------------------------------------------------------------- synthesis
# The first SLVT price that is tried; each rerun over the cap doubles it.
$(TILE)/%: export SYNTH_LEAK_PRICE = 0.1

# ---------------------------------------------------------------- floorplan
$(TILE)/%: export CORE_UTILIZATION  = 0.52
$(TILE)/%: export CORE_ASPECT_RATIO = 1.35
$(TILE)/%: export CORE_MARGIN       = 0.54
# M1 holds the cell pins and rails, so signals route from M2.
$(TILE)/%: export MIN_ROUTING_LAYER = M2
$(TILE)/%: export MAX_ROUTING_LAYER = M5
$(TILE)/%: export PIN_EDGE          = north
$(TILE)/%: export PIN_LAYERS        = M5 M3

# ---------------------------------------------------------------- power grid
$(TILE)/%: export PDN_SCRIPT    = flow/pdn_tile.tcl
# The M5 straps are the tile's supply pins. At 0.312 um each of the top's via
# stacks lands on them with several columns of cuts.
$(TILE)/%: export STRAP_WIDTH   = 0.312
$(TILE)/%: export STRAP_SPACING = 0.072
$(TILE)/%: export STRAP_PITCH   = 5.4
$(TILE)/%: export STRAP_OFFSET  = 0.3

# ---------------------------------------------------------------- scan
$(TILE)/%: export SCAN_CHAINS     = 4
$(TILE)/%: export SCAN_TAIL_CLOCKS =

# ---------------------------------------------------------------- placement
$(TILE)/%: export PLACE_DENSITY     = 0.62
$(TILE)/%: export GPL_TIMING_DRIVEN = 1
$(TILE)/%: export REPAIR_TIMING     = 1
$(TILE)/%: export PLACE_SETUP_MARGIN = 0

# ---------------------------------------------------------------- clock tree
# LVT buffers, so that the tree's latency follows the flops' corner; skew
# is held well inside the 100 ps that both levels share.
$(TILE)/%: export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
$(TILE)/%: export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
$(TILE)/%: export CTS_CLUSTER_SIZE     = 24
$(TILE)/%: export CTS_CLUSTER_DIAMETER = 20
$(TILE)/%: export CTS_MAX_SKEW         = 30
$(TILE)/%: export CTS_MAX_SLEW         = 50

# ---------------------------------------------------------------- timing repair
$(TILE)/%: export REPAIR_CORNERS  = SS FF
$(TILE)/%: export SETUP_MARGIN    = 5
$(TILE)/%: export HOLD_MARGIN     = 6
$(TILE)/%: export HOLD_REPAIR_STAGES = cts grt
$(TILE)/%: export GRT_HOLD_MARGIN = 6
$(TILE)/%: export ECO_SETUP_MARGIN = 11
$(TILE)/%: export ECO_HOLD_MARGIN = 6
$(TILE)/%: export ECO_HOLD_REPAIR = 1

# ---------------------------------------------------------------- power recovery
$(TILE)/%: export RECOVER_HOLD_MARGIN = 6
$(TILE)/%: export RECOVER_MARGIN  = 11

# ---------------------------------------------------------------- global route
$(TILE)/%: export MIN_CLOCK_LAYER = M4
$(TILE)/%: export GRT_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25
$(TILE)/%: export GRT_SLACK_LIMIT = 10

# ---------------------------------------------------------------- fill
# Each threshold flavour needs its own fillers, since a gap between SLVT
# cells takes the SLVT implant.
fill_cells = $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 \
               DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
$(TILE)/%: export FILL_CELLS = $(fill_cells)

# ---------------------------------------------------------------- stage inputs
$(TILE)/synth.stamp: $(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl

# The top takes the views of the routed tile, timed on sign-off's extraction,
# in CI too. TILE_VIEW_SOURCE = place builds them from the placed database
# with estimated wires instead.
TILE_VIEW_SOURCE ?= final
TILE_VIEW_SPEF   := $(if $(filter final,$(TILE_VIEW_SOURCE)),$(TILE)/extraction/parasitics/SS.spef)
$(TILE)/%: export VIEW_SOURCE = $(TILE_VIEW_SOURCE)
$(TILE)/%: export VIEW_SPEF   = $(TILE_VIEW_SPEF)

TILE_VIEWS := $(TILE)/views/ddc_tile.lef \
              $(foreach corner,ss tt ff,$(TILE)/views/ddc_tile_$(corner).lib)

$(TILE)/equivalence.pass: export EQ_DIR     = $(realpath build)/ddc_tile/equivalence
$(TILE)/equivalence.pass: export EQ_NETLIST = $(TILE)/place.v
$(TILE)/equivalence.pass: export EQ_CLOCKS  = clk

# ---------------------------------------------------------------- top's settings
# Make hands a target's own variables down to its prerequisites, so these are
# cleared here: without them a top build that has to make the tile's views
# first would synthesize the tile against its own views.
$(TILE)/%: export SYNTH_KEEP_HIERARCHY = 0
$(TILE)/%: export MACRO_LEFS           =
$(TILE)/%: export MACRO_LIBS_SS        =
$(TILE)/%: export MACRO_LIBS_TT        =
$(TILE)/%: export MACRO_LIBS_FF        =
$(TILE)/%: export NUM_TILES            =
$(TILE)/%: export CHANNEL_WIDTH        =
$(TILE)/%: export SPINE_HEIGHT         =
$(TILE)/%: export CLOCK_TREE_SCRIPT    =
$(TILE)/%: export CLOCK_TRIM_BUFFERS   =
$(TILE)/%: export CLOCK_PAD_BUFFER     =
$(TILE)/%: export CLOCK_PAD_STEP       =

$(TILE)/%: export CLOCK_GROUP_OFFSETS  =
$(TILE)/%: export GRT_NETS_SCRIPT      =
$(TILE)/%: export MACRO_GDS            =
$(TILE)/%: LEVEL_FLOORPLAN_SETTINGS    =
$(TILE)/%: LEVEL_CTS_SETTINGS          =
$(TILE)/%: LEVEL_GRT_SETTINGS          =
