# ============================================================================
# tools.mk : commands of synthesis, layout and equivalence tools
# ============================================================================

# ---------------------------------------------------------------- commands
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
PICTURE_TOOL := openroad
STREAM_TOOL  := klayout

export SIGNOFF_SDC_DIR := /opt/signoff

# ---------------------------------------------------------------- synthesis
# Reruns at a doubled leakage price on the SLVT twins until the share of
# SLVT cells is under the cap; placement still swaps back any excess.
define SYNTHESIZE
mkdir -p $(@D)/logs $(@D)/reports
price=$$SYNTH_LEAK_PRICE; \
for attempt in 1 2 3 4; do \
  SYNTH_DIR=$(@D) SYNTH_LEAK_PRICE=$$price $(SYNTH_TOOL) tools/synth.tcl \
    > $(@D)/logs/synth.log 2>&1 || { tail -20 $(@D)/logs/synth.log; exit 1; }; \
  if flow/vt_share.py $(@D)/synth.v --cap $(SLVT_CAP) \
       --report $(@D)/reports/synth_vt.rpt; then break; fi; \
  price=$$(python3 -c "print(2 * $$price)"); \
done
grep -h "FLOW-040\|FLOW-042" $(@D)/logs/synth.log || true
endef

# ---------------------------------------------------------------- layout options
# Options of this layout tool's own, which the flow's scripts take from here:
# an abstract with the shapes as drawn within 1 um of the edges and each used
# layer closed inside, port buffers that the repairs keep, and a hold repair
# on the global routes that pads only the ends that miss its margin (by
# default it also padded ends that met it, to 45 to 55 ps).
export ABSTRACT_OPTIONS    := -bloat_factor 0 -edge_detail 1.0
export PORT_BUFFER_OPTIONS := -keep_port_buffers 1
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# Setup repair before detailed routing sizes every cell together by default,
# whichever ends fail (in release 1.2 5,022 cells of the top's placement and
# 4,498 of the tile's, most on paths that met); this keeps it to the cells of
# failing paths.
export SETUP_REPAIR_OPTIONS := -few_cells




# ---------------------------------------------------------------- layout
# run_layout STAGE: one session of the layout tool on flow/STAGE.tcl
define run_layout
mkdir -p $(@D)/logs $(@D)/reports
$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(@D)/logs/$(1).log flow/$(1).tcl \
  > /dev/null 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }
endef

# run_view VIEW: one session for one corner's timing view or the abstract
define run_view
mkdir -p $(@D)/../logs
VIEW=$(1) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(@D)/../logs/views_$(1).log \
  flow/views.tcl > /dev/null 2>&1 || { tail -30 $(@D)/../logs/views_$(1).log; exit 1; }
endef

# run_sdc_view MODE: one session that writes a level's plain SDC of one mode
define run_sdc_view
mkdir -p $(@D)/../logs
SDC_MODE=$(1) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(@D)/../logs/sdc_$(1).log \
  flow/sdc_view.tcl > /dev/null 2>&1 || { tail -30 $(@D)/../logs/sdc_$(1).log; exit 1; }
endef

# ---------------------------------------------------------------- pictures
define run_picture
QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl \
  > $(@D)/logs/picture.log 2>&1 || { tail -20 $(@D)/logs/picture.log; exit 1; }
endef

# ---------------------------------------------------------------- stream
define run_stream
STREAM_DEF=$(1) STREAM_GDS=$(2) $(STREAM_TOOL) -zz -r flow/gds.py \
  > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }
endef

# ---------------------------------------------------------------- equivalence
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQ_BUDGET_S ?= 3600

define EQUIVALENCE
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
cp -r $(LEVEL_DIR)/stages $(EQ_DIR)/in/stages
$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIBS_SS),--lib $(lib)) \
  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
  -o $(EQ_DIR)/in/ref.v $(SYNTH_SOURCES) > $(EQ_DIR)/ref.log 2>&1
tools/eqcheck_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --remove-port scan_out
tools/eqcheck_job.py $(EQ_DIR)/job.yaml --top $(DESIGN) --libs "$(LIBS_SS)" \
  --findings $(EQ_DIR)/in/ref.findings --boxes $(EQ_DIR)/in/ref.v.boxes \
  --clocks "$(EQ_CLOCKS)" --budget $(EQ_BUDGET_S) --threads $(THREADS)
cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; echo "equivalence exit $$status"; exit $$status
endef

# ---------------------------------------------------------------- simulation
# Four-state command for the own checks, with {files} and {top} filled in
# by the script that runs it. Netlists run from X without specify blocks.
SIM_TOOL := poppy
SIMULATE  = $(SIM_TOOL) sim -f {files} --top {top} --seed 1 --threads 3 -nospecify
