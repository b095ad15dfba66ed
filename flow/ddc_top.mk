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
# M8 pairs over the strips and the spine (STRAP_WIDTH, STRAP_SPACING), and
# M9 straps at the kit's largest width that alternate VDD and VSS at the
# least spacing of wide shapes, since the top draws 2.6 W/mm2 through these
# thin layers.
$(TOP)/%: export PDN_SCRIPT    = flow/pdn_top.tcl
$(TOP)/%: export STRAP_WIDTH   = 1.6
$(TOP)/%: export STRAP_SPACING = 1.0
$(TOP)/%: export M9_WIDTH      = 2.0
$(TOP)/%: export M9_SPACING    = 1.0
$(TOP)/%: export STRAP_PITCH   = 6
$(TOP)/%: export STRAP_OFFSET  = 1
$(TOP)/%: export STACK_ROWS    = 8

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
$(TOP)/%: export PLACE_SETUP_MARGIN = 0

# ---------------------------------------------------------------- clock tree
# The trunk script builds the spine trunk, the register leaves and the AXI
# tree, and pads each register group to the tile's insertion delay.
$(TOP)/%: export CLOCK_TREE_SCRIPT    = flow/trunk_top.tcl
$(TOP)/%: export TRUNK_BUFFER         = BUFx16f_ASAP7_75t_L
$(TOP)/%: export TRUNK_HOP            = 90
$(TOP)/%: export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
$(TOP)/%: export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
$(TOP)/%: export CTS_CLUSTER_SIZE     = 24
$(TOP)/%: export CTS_CLUSTER_DIAMETER = 20
$(TOP)/%: export CTS_MAX_SKEW         = 30
$(TOP)/%: export CTS_MAX_SLEW         = 50
$(TOP)/%: export CLOCK_PAD_BUFFER     = BUFx4_ASAP7_75t_L
$(TOP)/%: export CLOCK_PAD_STEP       = 26
$(TOP)/%: export CLOCK_TRIM_BUFFERS   = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                                        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                        BUFx16f_ASAP7_75t_L

# The ADC ingress branches are balanced 12 ps ahead of the others. A later
# capture edge would need more hold delay at FF on the ADC inputs, which
# costs 1.6 times as much at SS, so an earlier one widens their window.
$(TOP)/%: export CLOCK_GROUP_OFFSETS  = gate_u_ingress_*=-12

# Rows added above the ADC cluster for the hold cells of the ADC inputs
$(TOP)/%: export ADC_HOLD_ROWS        = 6

# ---------------------------------------------------------------- timing repair
$(TOP)/%: export REPAIR_CORNERS  = SS FF
$(TOP)/%: export SETUP_MARGIN    = 5
$(TOP)/%: export HOLD_MARGIN     = 6

# Hold is repaired only on extracted wires, once the clock groups are
# balanced on the routed top (ECO_HOLD_REPAIR). Repairs at the tree stage and
# at global route worked against group arrivals up to 45 ps off and against
# the global routes' errors, and their hold cells were a third of the top's.
# The routed repairs work on sign-off's own extraction; their margins are
# derived in the DDC specification (timing closure, repair margins).
$(TOP)/%: export HOLD_REPAIR_STAGES =
$(TOP)/%: export GRT_HOLD_MARGIN    = 5
$(TOP)/%: export ECO_SETUP_MARGIN   = 16
$(TOP)/%: export ECO_HOLD_MARGIN    = 6
$(TOP)/%: export ECO_HOLD_REPAIR    = 1

# ---------------------------------------------------------------- power recovery
$(TOP)/%: export RECOVER_HOLD_MARGIN = 6
$(TOP)/%: export RECOVER_MARGIN  = 25

# ---------------------------------------------------------------- global route
$(TOP)/%: export MIN_CLOCK_LAYER = M4
$(TOP)/%: export GRT_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
$(TOP)/%: export GRT_SLACK_LIMIT = 10
$(TOP)/%: export GRT_NETS_SCRIPT = flow/trunk_routes_top.tcl

# Extraction read the ADC inputs' hold at FF up to 17 ps worse than the
# global routes, and sign-off read hold from axi_aclk into clk 12 ps worse
# while the axi_aclk tree was made of pad buffers. The routed hold repair
# on extracted wires now covers both, so the global-route repair takes no
# guard on them.
$(TOP)/%: export INPUT_HOLD_GUARD    = 0
$(TOP)/%: export CROSSING_HOLD_GUARD = 0

# ---------------------------------------------------------------- views
TOP_VIEW_SPEF := $(TOP)/extraction/parasitics/SS.spef
$(TOP)/%: export VIEW_SOURCE = final
$(TOP)/%: export VIEW_SPEF   = $(TOP_VIEW_SPEF)

TOP_VIEWS := $(TOP)/views/ddc_top.lef $(foreach corner,ss tt ff,$(TOP)/views/ddc_top_$(corner).lib)

# ---------------------------------------------------------------- fill and stream
$(TOP)/%: export FILL_CELLS = $(fill_cells)
$(TOP)/%: export MACRO_GDS  = $(TILE)/final.gds

# ---------------------------------------------------------------- stage inputs
$(TOP)/synth.stamp: $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl $(TILE)/views/ddc_tile_ss.lib
$(TOP)/floorplan.stamp: $(TILE)/views/ddc_tile.lef $(TILE)/views/ddc_tile_ss.lib
$(TOP)/place.stamp: $(TILE)/views/ddc_tile_ss.lib
$(TOP)/cts.stamp: flow/trunk_top.tcl flow/clock_branch.tcl flow/clock_groups.tcl $(TILE)/views/ddc_tile_ss.lib $(TILE)/views/ddc_tile_ff.lib
$(TOP)/grt.stamp: flow/trunk_routes_top.tcl

# Settings that only the top's stages follow. They are pattern values, which
# the tile's own empty ones override where the tile is built for the top.
$(TOP)/%: LEVEL_FLOORPLAN_SETTINGS = M9_WIDTH M9_SPACING STACK_ROWS
$(TOP)/%: LEVEL_CTS_SETTINGS = CLOCK_TREE_SCRIPT TRUNK_BUFFER TRUNK_HOP CLOCK_PAD_BUFFER \
                               CLOCK_PAD_STEP CLOCK_TRIM_BUFFERS ADC_HOLD_ROWS PORT_BUFFER_OPTIONS \
                               MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
                               GRT_ADJUSTMENTS
$(TOP)/%: LEVEL_GRT_SETTINGS = GRT_NETS_SCRIPT INPUT_HOLD_GUARD CROSSING_HOLD_GUARD
$(TOP)/gds.stamp: $(TILE)/final.gds
