# ============================================================================
# platform.mk : ASAP7 libraries, views and corners
# ============================================================================
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# ---------------------------------------------------------------- physical views
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
export SITE       := asap7sc7p5t
export TAP_CELL   := TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------- layout views
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export SC_GDS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# ---------------------------------------------------------------- timing views
# LVT first, since the first library sets the units and the default cells.
corner_libs = $(foreach vt,LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIBS_SS := $(strip $(call corner_libs,SS))
export LIBS_TT := $(strip $(call corner_libs,TT))
export LIBS_FF := $(strip $(call corner_libs,FF))

# ---------------------------------------------------------------- cell choice
# Small fractional drives crowd the pins; DFFHQx4 has no scan twin, and scan
# flops come in only by the swap after the floorplan.
export LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*
export DONT_USE_CELLS  := $(LAYOUT_DONT_USE) SDF*
export SLVT_CAP := 0.28
