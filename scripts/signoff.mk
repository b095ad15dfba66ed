# ============================================================================
# signoff.mk : rebuild, sign-off and own checks of every level
# ============================================================================
# make signoff builds both levels from the RTL to their hand-off views, runs
# the sign-off command whole on the tile and then on the top, and runs the
# own checks on the final layouts. Every step runs even after a failure, and
# the verdicts are collected in build/signoff/summary.txt. make release then
# runs the sign-off command with the release bars on both levels, which it
# takes only in a run of its own, after the record is written.

RECORD ?= --record
SIGNOFF_SUMMARY := build/signoff/summary.txt

TILE_FINAL_DEF := build/ddc_tile/final.def
TOP_FINAL_DEF  := build/ddc_top/final.def
TILE_FINAL_V   := build/ddc_tile/final.v
TOP_FINAL_V    := build/ddc_top/final.v

# Bump grid that the integration notes give the transceiver
BUMP_PITCH ?= 60
BUMP_PAD   ?= 16

FEED_POINTS := python3 scripts/feed_points.py $(TOP_FINAL_DEF) --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
               --out signoff/ddc_top_power.toml

.PHONY: signoff release release-tile release-top release-handoff signoff-tile signoff-top feed-points check-feed-points check-scan-tile-final \
        check-scan-top-final check-utilization-final check-slvt-final

# ---------------------------------------------------------------- sign-off runs
# The tile's run stays under build/signoff, where the top's levels check
# reads it.
signoff-tile: tile-handoff
	signoff run signoff/ddc_tile.toml $(RECORD)

signoff-top: top-handoff check-feed-points
	signoff run signoff/ddc_top.toml $(RECORD)

# ---------------------------------------------------------------- feed points
# The committed feed points must be those of the bump grid over the final
# layout's M9 straps.
feed-points: $(TOP_FINAL_DEF)
	$(FEED_POINTS)

check-feed-points: $(TOP_FINAL_DEF)
	$(FEED_POINTS) --check

# ---------------------------------------------------------------- own checks on the final layouts
check-scan-tile-final: $(TILE_FINAL_V)
	$(SCAN_SHIFT) --top ddc_tile --netlist $(TILE_FINAL_V) --report $(TILE_SCAN_REPORT) \
	  --out build/scan_tile_final

check-scan-top-final: $(TILE_FINAL_V) $(TOP_FINAL_V)
	$(SCAN_SHIFT) --top ddc_top --netlist $(TILE_FINAL_V) --netlist $(TOP_FINAL_V) \
	  --report $(TOP_SCAN_REPORT) --block-report ddc_tile=$(TILE_SCAN_REPORT) --out build/scan_top_final

# Utilization is held to its start values on the placed layouts (floorplan
# checks); the final figures are reported.
check-utilization-final: $(TILE_FINAL_DEF) $(TOP_FINAL_DEF)
	python3 scripts/utilization.py $(TILE_FINAL_DEF)
	python3 scripts/utilization.py $(TOP_FINAL_DEF) --lef $(TILE_LEF)

check-slvt-final: $(TILE_FINAL_DEF) $(TOP_FINAL_DEF)
	python3 scripts/slvt_share.py $(TILE_FINAL_DEF)
	python3 scripts/slvt_share.py $(TOP_FINAL_DEF)

# ---------------------------------------------------------------- whole sequence
# The hand-off is collected again after the runs, so that its manifest names
# them, and the bench evidence of the final netlists closes the sequence.
SIGNOFF_STEPS := signoff-tile signoff-top handoff check-floorplan-tile check-floorplan-top \
                 check-utilization-final check-slvt-final check-scan-tile-final \
                 check-scan-top-final check-reset-x check-flat-timing check-idle-power \
                 exit-bench-final exit-evidence

signoff: SHELL := /bin/bash
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)); : > $(SIGNOFF_SUMMARY); failed=0; \
	echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" >> $(SIGNOFF_SUMMARY); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step 2>&1 | tee build/signoff/$$step.log; \
	  status=$${PIPESTATUS[0]}; \
	  verdict=$$(grep -h "^SIGNOFF " build/signoff/$$step.log | tail -1); \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); verdict="FAILED $$verdict"; \
	  else verdict="passed $$verdict"; fi; \
	  printf "%-26s %5d s  %s\n" $$step $$(( $$(date +%s) - start )) "$$verdict" >> $(SIGNOFF_SUMMARY); \
	done; \
	cat $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0

# ---------------------------------------------------------------- release
# The release bars compare every figure with runs/signoff.csv, so they run
# on the commit that holds the record of make signoff, on its build. Their
# reports go to build/signoff/release, and the top's levels check reads the
# tile's recorded run, which stays in build/signoff/ddc_tile.
RELEASE_OUT     := build/signoff/release
RELEASE_SUMMARY := $(RELEASE_OUT)/summary.txt

release-tile:
	signoff run signoff/ddc_tile.toml --release --out $(RELEASE_OUT)/ddc_tile

release-top: check-feed-points
	signoff run signoff/ddc_top.toml --release --out $(RELEASE_OUT)/ddc_top

release-handoff:
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) handoff HANDOFF_SIGNOFF=$(RELEASE_OUT)

release: SHELL := /bin/bash
release:
	@mkdir -p $(dir $(RELEASE_SUMMARY)); : > $(RELEASE_SUMMARY); failed=0; \
	echo "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" >> $(RELEASE_SUMMARY); \
	for step in release-tile release-top release-handoff; do \
	  echo "==== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step 2>&1 | tee $(RELEASE_OUT)/$$step.log; \
	  status=$${PIPESTATUS[0]}; \
	  verdict=$$(grep -h "^SIGNOFF " $(RELEASE_OUT)/$$step.log | tail -1); \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); verdict="FAILED $$verdict"; \
	  else verdict="passed $$verdict"; fi; \
	  printf "%-26s %5d s  %s\n" $$step $$(( $$(date +%s) - start )) "$$verdict" >> $(RELEASE_SUMMARY); \
	done; \
	cat $(RELEASE_SUMMARY); \
	test $$failed -eq 0
