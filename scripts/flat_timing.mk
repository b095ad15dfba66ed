# ============================================================================
# flat_timing.mk : flat timing and skew across the hierarchy
# ============================================================================

FLAT_TOP_NETLIST  ?= build/ddc_top/final.v
FLAT_TOP_SPEF     ?= build/ddc_top/final.spef
FLAT_TILE_NETLIST ?= build/ddc_tile/final.v
FLAT_TILE_SPEF    ?= build/ddc_tile/final.spef
FLAT_SDC          ?= constraints/ddc_top.sdc
FLAT_OUT          ?= build/flat_timing
FLAT_CORNERS      := SS FF
FLAT_MODES        := func shift
FLAT_TILES        ?= $(or $(NUM_TILES),16)
FLAT_TIMEOUT_S    ?= 1800

# The hand-off's netlists and sign-off's extraction
FLAT_DELIVERED     ?= build/handoff
FLAT_DELIVERED_OUT ?= build/flat_timing_delivered
flat_delivered = $(FLAT_DELIVERED)/$(1)/$(1)$(2)

# Limits in ps. The skew between communicating registers is shared as the
# clocking plan gives it: the top's tree, a tile's own tree, and pairs across
# the boundary, which see the top's tree and the mismatch between the tile's
# insertion delay and the top's groups. No pair may exceed the total.
FLAT_SLACK_LIMIT       ?= 0
FLAT_SKEW_TOP_LIMIT    ?= 40
FLAT_SKEW_TILE_LIMIT   ?= 20
FLAT_SKEW_ACROSS_LIMIT ?= 60
FLAT_SKEW_TOTAL_LIMIT  ?= 100

FLAT_JUDGE = python3 scripts/flat_timing.py --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
             --tiles $(FLAT_TILES) --slack-limit $(FLAT_SLACK_LIMIT) \
             --skew-top-limit $(FLAT_SKEW_TOP_LIMIT) --skew-tile-limit $(FLAT_SKEW_TILE_LIMIT) \
             --skew-across-limit $(FLAT_SKEW_ACROSS_LIMIT) --skew-total-limit $(FLAT_SKEW_TOTAL_LIMIT)

.PHONY: check-flat-timing check-flat-timing-delivered check-flat-timing-bad

# ---------------------------------------------------------------- flat sessions
# flat_timing OUT,TOP_NETLIST,TOP_SPEF,TILE_NETLIST,TILE_SPEF: one session for
# each corner and mode, since with several corners loaded the latencies of
# one corner leak into another's. Earlier reports are removed first, so that
# a session that fails or times out leaves none to be judged.
define flat_timing
for input in $(2) $(3) $(4) $(5); do \
  test -s $$input || { echo "FAIL  flat timing input $$input is missing"; exit 1; }; \
done; \
rm -rf $(1) && mkdir -p $(1); \
status=0; \
for corner in $(FLAT_CORNERS); do \
  for mode in $(FLAT_MODES); do \
    echo "flat timing $$corner $$mode on $(3)"; \
    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(1)/$${corner}_$$mode \
    FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(3) FLAT_TILE_NETLIST=$(4) FLAT_TILE_SPEF=$(5) \
    FLAT_SDC=$(FLAT_SDC) \
    timeout $(FLAT_TIMEOUT_S) $(LAYOUT_TOOL) -exit -no_splash -threads $(or $(THREADS),4) \
      -log $(1)/$${corner}_$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1 \
    || { tail -20 $(1)/$${corner}_$$mode.log; status=1; }; \
  done; \
done; \
$(FLAT_JUDGE) $(1) > $(1)/judge.log; verdict=$$?; \
cat $(1)/judge.log; \
test $$verdict -eq 0 -a $$status -eq 0
endef

# The layout's own extraction, which its repairs worked on
check-flat-timing:
	@$(call flat_timing,$(FLAT_OUT),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_NETLIST),$(FLAT_TILE_SPEF))

# The delivered netlists and SPEF, which sign-off timed each level on and the
# integrator will time the chip on
check-flat-timing-delivered:
	@$(call flat_timing,$(FLAT_DELIVERED_OUT),$(call flat_delivered,ddc_top,.v),$(call flat_delivered,ddc_top,.spef),$(call flat_delivered,ddc_tile,.v),$(call flat_delivered,ddc_tile,.spef))

# ---------------------------------------------------------------- bad input
# SS func reports with a hold miss across the tile boundary and, against the
# plan's shares, too much skew within the top and across the boundary. The SS
# shift copy has two registers clocked earlier, which takes a tile pair past
# its share and a top pair past the total. No FF reports exist at all. The
# judge must fail on each.
check-flat-timing-bad:
	@mkdir -p $(FLAT_OUT)/bad
	! $(FLAT_JUDGE) tests/cases/flat_timing > $(FLAT_OUT)/bad/judge.log
	grep -q "^FAIL  hold across the boundary SS func: -3.10 ps" $(FLAT_OUT)/bad/judge.log
	grep -q "^FAIL  FF func: no summary" $(FLAT_OUT)/bad/judge.log
	grep -q "^FAIL  skew within the top SS func: -65.57 ps, limit 40 ps" $(FLAT_OUT)/bad/judge.log
	grep -q "^FAIL  skew across the boundary SS func: +63.28 ps, limit 60 ps" $(FLAT_OUT)/bad/judge.log
	grep -q "^PASS  skew within a tile SS func: -7.17 ps, limit 20 ps" $(FLAT_OUT)/bad/judge.log
	grep -q "^FAIL  skew within a tile SS shift: -27.17 ps, limit 20 ps" $(FLAT_OUT)/bad/judge.log
	grep -q "^PASS  skew between any two registers SS func: -65.57 ps, limit 100 ps" $(FLAT_OUT)/bad/judge.log
	grep -q "^FAIL  skew between any two registers SS shift: -105.57 ps, limit 100 ps" $(FLAT_OUT)/bad/judge.log
	@echo "flat timing check failed on its bad input"
