# ============================================================================
# ddc_top_eco.mk : channel stop ECO on the routed top
# ============================================================================
TOP_ECO    ?= build/ddc_top_eco
ECO_SOURCE := build/eco/src

# ---------------------------------------------------------------- patched copies
# The release's RTL and top testbench stay as they are; the patches apply to
# copies, which the ECO's synthesis, testbench and sign-off read.
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL     := $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv)) rtl/tile/gen_nco_lut.py

build/eco/source.stamp: $(ECO_RTL) tb/ddc_top_tb.sv $(ECO_PATCHES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

build/eco/source.done: build/eco/source.stamp
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/tb.patch; fi
	touch $@

TOP_ECO_SOURCES := $(sort $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_SOURCES)) \
                     $(ECO_SOURCE)/rtl/top/ddc_channel_stop.sv)

$(TOP_ECO_SOURCES) $(ECO_SOURCE)/tb/ddc_top_tb.sv: build/eco/source.done ;

# ---------------------------------------------------------------- synthesis
# The release's script and settings, on the patched copy.
$(TOP_ECO)/%: export DESIGN               = ddc_top
$(TOP_ECO)/%: export LEVEL_DIR            = $(TOP_ECO)
$(TOP_ECO)/%: export SDC_FILE             = $(TOP_SDC)
$(TOP_ECO)/%: export SYNTH_SOURCES        = $(TOP_ECO_SOURCES)
$(TOP_ECO)/%: export SYNTH_BLACKBOXES     =
$(TOP_ECO)/%: export SYNTH_PARAMS         = NUM_TILES=$(NUM_TILES)
$(TOP_ECO)/%: export SYNTH_LEAK_PRICE     = 0.1
$(TOP_ECO)/%: export SYNTH_KEEP_HIERARCHY = 1
$(TOP_ECO)/%: export NUM_TILES           := $(NUM_TILES)
$(TOP_ECO)/%: export MACRO_LEFS           = $(TILE)/views/ddc_tile.lef
$(TOP_ECO)/%: export MACRO_LIBS_SS        = $(TILE)/views/ddc_tile_ss.lib
$(TOP_ECO)/%: export MACRO_LIBS_TT        = $(TILE)/views/ddc_tile_tt.lib
$(TOP_ECO)/%: export MACRO_LIBS_FF        = $(TILE)/views/ddc_tile_ff.lib
$(TOP_ECO)/%: export MACRO_GDS            = $(TILE)/final.gds

$(TOP_ECO)/synth.stamp: $(TOP_ECO_SOURCES) $(TOP_SDC) tools/synth.tcl $(TILE)/views/ddc_tile_ss.lib

# ---------------------------------------------------------------- patch
# The cones that differ from the release's netlist, as database edits.
$(TOP_ECO)/edits.tcl: $(TOP_ECO)/synth.v $(TOP)/synth.v $(TOP)/final.v flow/eco_patch.py
	mkdir -p $(@D)/reports
	python3 flow/eco_patch.py $(TOP)/synth.v $(TOP_ECO)/synth.v --lef $(SC_LEFS) $(MACRO_LEFS) \
	  --liberty $(LIBS_SS) --database-netlist $(TOP)/final.v \
	  --tcl $@ --report $(@D)/reports/eco_patch.rpt

# ---------------------------------------------------------------- ECO stage
# The routed top of the release takes the edits. New cells are placed among
# locked ones, clocked and stitched beside their nearest free-clock register,
# routed incrementally and repaired; hold cells go onto new paths only.
$(TOP_ECO)/%: export ECO_START_ODB    = $(TOP)/final.odb
$(TOP_ECO)/%: export ECO_EDITS        = $(TOP_ECO)/edits.tcl
$(TOP_ECO)/%: export ECO_START_SCAN_REPORT = $(TOP)/reports/scan_chains.rpt
$(TOP_ECO)/%: export REPAIR_CORNERS   = SS FF
$(TOP_ECO)/%: export MIN_ROUTING_LAYER = M2
$(TOP_ECO)/%: export MAX_ROUTING_LAYER = M7
$(TOP_ECO)/%: export ECO_SETUP_MARGIN = 12
$(TOP_ECO)/%: export ECO_PLACE_SETUP_MARGIN = 40
$(TOP_ECO)/%: export ECO_HOLD_MARGIN  = 9
$(TOP_ECO)/%: export FILL_CELLS       = $(fill_cells)

ECO_FUNCTION_SETTINGS = REPAIR_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SETUP_MARGIN ECO_PLACE_SETUP_MARGIN \
                        ECO_HOLD_MARGIN HOLD_REPAIR_OPTIONS LAYOUT_DONT_USE THREADS

$(TOP_ECO)/eco.stamp: $(TOP)/final.odb $(TOP)/reports/scan_chains.rpt $(TOP_ECO)/edits.tcl flow/eco_function.tcl flow/scan_chain.tcl \
                      flow/load.tcl flow/timing.tcl flow/tree_timing.tcl flow/reports.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(SDC_FILE) $(MACRO_LIBS_SS) -- $(call settings,$(ECO_FUNCTION_SETTINGS))

$(TOP_ECO)/eco.odb: $(TOP_ECO)/eco.stamp
	$(call run_layout,eco_function)
	@cat $(@D)/reports/eco_function.rpt | head -8

.PHONY: eco-source eco-synth eco-top
eco-source: build/eco/source.done
eco-synth:  $(TOP_ECO)/synth.v
eco-top:    $(TOP_ECO)/final.def $(TOP_ECO)/final.gds $(TOP_ECO)/final.v $(TOP_ECO)/final.png \
            $(TOP_ECO)/eco_cells.png

# ---------------------------------------------------------------- picture of the ECO's cells
$(TOP_ECO)/eco_cells.png: $(TOP_ECO)/final.def $(TOP_ECO)/eco.odb flow/eco_picture.py
	PICTURE_DEF=$(@D)/final.def PICTURE_CELLS=$(@D)/reports/eco_cells.txt PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(SC_LEFS) $(MACRO_LEFS)" $(STREAM_TOOL) -zz -r flow/eco_picture.py \
	  > $(@D)/logs/eco_picture.log 2>&1 || { tail -20 $(@D)/logs/eco_picture.log; exit 1; }
