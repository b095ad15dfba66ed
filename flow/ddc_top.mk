# ============================================================================
# ddc_top.mk : layout settings of the DDC top partition
# ============================================================================
TOP := build/ddc_top

# ---------------------------------------------------------------- sources
TOP_SOURCES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC     := constraints/ddc_top.sdc
NUM_TILES   ?= 16

$(TOP)/%: export DESIGN           = ddc_top
$(TOP)/%: export LEVEL_DIR        = $(TOP)
$(TOP)/%: export SDC_FILE         = $(TOP_SDC)
$(TOP)/%: export SYNTH_SOURCES    = $(TOP_SOURCES)
$(TOP)/%: export SYNTH_BLACKBOXES =
$(TOP)/%: export SYNTH_PARAMS     = NUM_TILES=$(NUM_TILES)
$(TOP)/%: export NUM_TILES       := $(NUM_TILES)

# The tile enters as its routed views (placed ones in CI).
$(TOP)/%: export MACRO_LEFS    = $(TILE)/views/ddc_tile.lef
$(TOP)/%: export MACRO_LIBS_SS = $(TILE)/views/ddc_tile_ss.lib
$(TOP)/%: export MACRO_LIBS_TT = $(TILE)/views/ddc_tile_tt.lib
$(TOP)/%: export MACRO_LIBS_FF = $(TILE)/views/ddc_tile_ff.lib

# ---------------------------------------------------------------- synthesis
$(TOP)/%: export SYNTH_LEAK_PRICE     = 0.1
$(TOP)/%: export SYNTH_KEEP_HIERARCHY = 1

# ---------------------------------------------------------------- floorplan
# The utilization is that of each region of the top's own cells; the
# outline follows from the tile array.
$(TOP)/%: export CORE_UTILIZATION  = 0.58
$(TOP)/%: export CORE_MARGIN       = 1.08
$(TOP)/%: export CHANNEL_WIDTH     = 8
$(TOP)/%: export SPINE_HEIGHT      = 12
$(TOP)/%: export MIN_ROUTING_LAYER = M2
$(TOP)/%: export MAX_ROUTING_LAYER = M7
$(TOP)/%: export PIN_LAYERS        = M4 M5 M6 M7

# ---------------------------------------------------------------- power grid
$(TOP)/%: export PDN_SCRIPT    = flow/pdn_top.tcl
$(TOP)/%: export STRAP_WIDTH   = 1.6
$(TOP)/%: export STRAP_SPACING = 1.0
$(TOP)/%: export STRAP_PITCH   = 27
$(TOP)/%: export STRAP_OFFSET  = 4

# ---------------------------------------------------------------- scan
# Every scan_in port enters a tile, whose four chains the RTL joins in
# series, so the AXI registers end chain 0 alone, behind a lockup latch.
$(TOP)/%: export SCAN_CHAINS      = 16
$(TOP)/%: export SCAN_TAIL_CLOCKS = axi_aclk:0

# ---------------------------------------------------------------- placement
# Timing-driven placement buffered the spine's long nets while it placed
# (5,700 buffers) and ended 230 ps behind plain placement followed by the
# same repair, so the top is placed plain.
$(TOP)/%: export PLACE_DENSITY     = 0.70
$(TOP)/%: export GPL_TIMING_DRIVEN = 0
$(TOP)/%: export REPAIR_TIMING     = 1

# ---------------------------------------------------------------- stage inputs
$(TOP)/synth.stamp: $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $(TILE)/views/ddc_tile_ss.lib
$(TOP)/floorplan.stamp: $(TILE)/views/ddc_tile.lef $(TILE)/views/ddc_tile_ss.lib
$(TOP)/place.stamp: $(TILE)/views/ddc_tile_ss.lib
