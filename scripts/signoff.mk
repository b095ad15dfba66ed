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

.PHONY: signoff release release-tile release-top release-manifest check-release-commits check-stream-repeat \
        handoff-manifest signoff-tile signoff-top feed-points check-feed-points check-scan-tile-final \
        check-scan-top-final check-utilization-final check-slvt-final

# ---------------------------------------------------------------- sign-off runs
# The tile's run stays under build/signoff, where the top's levels check
# reads it.
signoff-tile: tile-deliverables
	signoff run signoff/ddc_tile.toml $(RECORD)

signoff-top: top-deliverables check-feed-points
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

# ---------------------------------------------------------------- stream repeat
# A second stream of the final DEF must give the bytes of the first.
STREAM_REPEAT := build/stream_repeat

build/%/stream_repeat.txt: build/%/final.gds FORCE
	rm -f $@ && mkdir -p $(STREAM_REPEAT)
	$(call run_stream,$(@D)/final.def,$(STREAM_REPEAT)/$*.gds)
	python3 scripts/same_bytes.py $(@D)/final.gds $(STREAM_REPEAT)/$*.gds > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@ && cat $@

check-stream-repeat: build/ddc_tile/stream_repeat.txt build/ddc_top/stream_repeat.txt

# ---------------------------------------------------------------- hand-off manifest
VIEW_CHECK_RECORDS = build/view_checks/lef/read.json build/view_checks/sdc/read.json \
                     $(foreach level,$(LIBERTY_VIEW_LEVELS),$(LIBERTY_VIEW_OUT)/$(level)/read.json)

handoff-manifest:
	python3 scripts/handoff_manifest.py $(HANDOFF) --levels ddc_tile ddc_top --signoff $(HANDOFF_SIGNOFF) \
	  $(MANIFEST_RELEASE) --checks $(VIEW_CHECK_RECORDS)

# ---------------------------------------------------------------- whole sequence
# The hand-off is collected after the runs, since its SPEF is the one that
# sign-off timed, and each view is then read by the sign-off runs or by a view
# check before the manifest is written. The bench evidence of the final
# netlists closes the sequence.
SIGNOFF_STEPS := signoff-tile signoff-top handoff check-stream-repeat check-lef-views check-sdc-views \
                 check-liberty-views handoff-manifest check-floorplan-tile check-floorplan-top \
                 check-utilization-final check-slvt-final check-scan-tile-final \
                 check-scan-top-final check-reset-x check-flat-timing check-flat-timing-delivered \
                 check-idle-power exit-bench-final exit-evidence

# run_steps SUMMARY,FOLDER,STEPS: every step runs even after a failure, with
# its verdict in the summary, which starts with the commit and its state.
define run_steps
@mkdir -p $(2); : > $(1); failed=0; \
echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)" >> $(1); \
if [ -z "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then echo "tree clean" >> $(1); \
else echo "tree dirty" >> $(1); fi; \
for step in $(3); do \
  echo "==== $$step"; start=$$(date +%s); \
  $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step 2>&1 | tee $(2)/$$step.log; \
  status=$${PIPESTATUS[0]}; \
  verdict=$$(grep -h "^SIGNOFF " $(2)/$$step.log | tail -1); \
  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); verdict="FAILED $$verdict"; \
  else verdict="passed $$verdict"; fi; \
  printf "%-28s %5d s  %s\n" $$step $$(( $$(date +%s) - start )) "$$verdict" >> $(1); \
done; \
cat $(1); \
test $$failed -eq 0
endef

signoff: SHELL := /bin/bash
signoff:
	$(call run_steps,$(SIGNOFF_SUMMARY),build/signoff,$(SIGNOFF_STEPS))

# ---------------------------------------------------------------- release
# The release procedure, on a clean clone of one design commit:
#   make signoff                     record runs, hand-off, view checks, own checks
#   git commit runs/signoff.csv      the record commit, which holds nothing else
#                                    (empty where the record is unchanged)
#   make release                     release bars on the same build
# The release bars compare every figure with runs/signoff.csv. Their reports go
# to build/signoff/release, and the top's levels check reads the tile's
# recorded run, which stays in build/signoff/ddc_tile. make release stops
# before the runs if HEAD differs from the design commit in anything but the
# record, or if the design commit lacks a source, and fails if any view
# differs from what the runs and checks read.
RELEASE_OUT     := build/signoff/release
RELEASE_SUMMARY := $(RELEASE_OUT)/summary.txt
RELEASE_STEPS   := release-tile release-top release-manifest

# design_files DESIGN: the RTL and bench files that a design file lists, and
# every file in its bench's data folders
design_files = $(shell python3 -c "import json, os, sys; data = json.load(open(sys.argv[1])); \
                 bench = data.get('bench', {}); \
                 found = [os.path.join(root, name) for folder in bench.get('data', []) \
                          for root, _, names in os.walk(folder) for name in names]; \
                 print(*data.get('files', []), *bench.get('files', []), *found)" $(1))

# Synthesis takes the RTL by pattern, and sign-off the files that each
# configuration includes or its design file lists. All of them must be in
# the design commit, since git status does not show an untracked file.
RELEASE_CONFIGS = $(foreach level,ddc_tile ddc_top,$(call signoff_files,signoff/$(level).toml))
RELEASE_SOURCES = $(TILE_SOURCES) $(TOP_SOURCES) $(wildcard signoff/*.toml) $(RELEASE_CONFIGS) \
                  $(foreach design,$(filter %.json,$(RELEASE_CONFIGS)),$(call design_files,$(design)))

check-release-commits:
	python3 scripts/release_commits.py $(SIGNOFF_SUMMARY) --sources $(sort $(RELEASE_SOURCES))

release-tile:
	signoff run signoff/ddc_tile.toml --release --out $(RELEASE_OUT)/ddc_tile

release-top: check-feed-points
	signoff run signoff/ddc_top.toml --release --out $(RELEASE_OUT)/ddc_top

release-manifest:
	$(MAKE) --no-print-directory -f $(CI_MAKEFILE) handoff-manifest MANIFEST_RELEASE="--release $(RELEASE_OUT)"

release: SHELL := /bin/bash
release: check-release-commits
	$(call run_steps,$(RELEASE_SUMMARY),$(RELEASE_OUT),$(RELEASE_STEPS))
