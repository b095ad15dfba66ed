# ============================================================================
# checks.mk : own checks and the CI sequence
# ============================================================================

CI_OUT ?= build/ci
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Mutants join a level's bench step once its bench passes.
CI_MUTANTS_TILE ?= 1
CI_MUTANTS_TOP  ?= 1

# The top is placed in CI only when this is 1; otherwise its early run takes
# the synthesized netlist.
CI_TOP_PLACE ?= 1

TILE_SETTINGS_FILE := flow/ddc_tile.mk
TOP_SETTINGS_FILE  := flow/ddc_top.mk
TILE_PLACED_DEF    := build/ddc_tile/place.def
TOP_PLACED_DEF     := build/ddc_top/place.def
TOP_SYNTH_NETLIST  := build/ddc_top/synth.v
TILE_LEF           := build/ddc_tile/views/ddc_tile.lef

bench_checks = lock,design,bench,coverage$(if $(filter 1,$(1)),$(comma)mutants)
comma := ,

.PHONY: ci ci-model ci-tile-bench ci-top-bench ci-tile-place ci-tile-equivalence \
        ci-tile-early ci-top-early ci-tile-floorplan ci-top-floorplan ci-bad-inputs \
        check-floorplan-tile check-floorplan-top

# ---------------------------------------------------------------- model
ci-model:
	python3 -m pytest -q model
	python3 model/gen_vectors.py --check

# ---------------------------------------------------------------- benches
ci-tile-bench:
	signoff run signoff/ddc_tile.toml --only $(call bench_checks,$(CI_MUTANTS_TILE)) --out $(CI_OUT)/tile_bench

ci-top-bench:
	signoff run signoff/ddc_top.toml --only $(call bench_checks,$(CI_MUTANTS_TOP)) --out $(CI_OUT)/top_bench

# ---------------------------------------------------------------- flow to global placement
ci-tile-place:
	$(MAKE) --no-print-directory tile-place

ci-tile-equivalence:
	$(MAKE) --no-print-directory tile-equivalence

# ---------------------------------------------------------------- early sign-off
ci-tile-early:
	signoff run signoff/ddc_tile.toml --early $(TILE_PLACED_DEF) --out $(CI_OUT)/tile_early

# The top is placed on the views of the routed tile, characterised on
# sign-off's extraction, as a release builds it. On the placed tile's views
# one scan entry of a far tile missed setup by 21 ps after legalisation, and
# the repair that followed sized 3,600 cells up, which put the top's own
# regions at 71% where the release's placement has 67.7%.
ifeq ($(CI_TOP_PLACE),1)
ci-top-early:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-place
	signoff run signoff/ddc_top.toml --early $(TOP_PLACED_DEF) --out $(CI_OUT)/top_early
else
ci-top-early:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/ddc_top.toml --early $(TOP_SYNTH_NETLIST) --out $(CI_OUT)/top_early
endif

# ---------------------------------------------------------------- floorplan and scan
check-floorplan-tile:
	python3 scripts/check_floorplan.py tile $(TILE_PLACED_DEF) --settings $(TILE_SETTINGS_FILE)
	python3 scripts/slvt_share.py $(TILE_PLACED_DEF)

check-floorplan-top:
	python3 scripts/check_floorplan.py top $(TOP_PLACED_DEF) --settings $(TOP_SETTINGS_FILE) --lef $(TILE_LEF)
	python3 scripts/slvt_share.py $(TOP_PLACED_DEF)

ci-tile-floorplan: check-floorplan-tile

ci-top-floorplan: check-floorplan-top

# Each own check must fail on its bad input, for the reason that it prints.
# The feed-point case was written at 48 um, so it keeps that pitch whatever
# the top's bump grid is.
ci-bad-inputs:
	@mkdir -p $(CI_OUT)
	! python3 scripts/check_floorplan.py tile tests/cases/layout/bad_tile_floorplan.def \
	    --settings $(TILE_SETTINGS_FILE) > $(CI_OUT)/bad_floorplan.log
	grep -q "^FAIL  signal pins on the spine edge" $(CI_OUT)/bad_floorplan.log
	grep -q "^FAIL  full scan" $(CI_OUT)/bad_floorplan.log
	! python3 scripts/utilization.py tests/cases/layout/bad_tile_floorplan.def --min 50 > $(CI_OUT)/bad_utilization.log
	grep -q "FAIL: .* is below 50" $(CI_OUT)/bad_utilization.log
	! python3 scripts/slvt_share.py tests/cases/layout/slvt_heavy.v > $(CI_OUT)/bad_slvt.log
	grep -q "^slvt_share: FAIL" $(CI_OUT)/bad_slvt.log
	! python3 scripts/feed_points.py tests/cases/layout/feed_points_straps.def --pitch 48 --pad 16 \
	    --out tests/cases/layout/feed_points_moved.toml --check > $(CI_OUT)/bad_feed_points.log
	grep -q "^feed_points: FAIL .* differs from the feed points" $(CI_OUT)/bad_feed_points.log
	@echo "every own check failed on its bad input"

# ---------------------------------------------------------------- CI sequence
CI_STEPS := ci-model ci-tile-bench ci-top-bench ci-tile-place ci-tile-equivalence \
            ci-tile-early ci-top-early ci-tile-floorplan \
            $(if $(filter 1,$(CI_TOP_PLACE)),ci-top-floorplan) ci-bad-inputs \
            check-scan-tile check-scan-bad check-scan-stitch-bad check-reset-x check-reset-x-bad \
            check-flat-timing-bad check-sdc-views-bad check-liberty-views-bad check-liberty-spef-bad \
            check-idle-power-bad check-handoff-manifest-bad check-handoff-spef-bad check-hold-cells-bad \
            check-lef-views-bad check-stream-repeat-bad check-release-commits-bad \
            check-stop-proof check-stop-proof-bad check-crossing-bad check-power-breakdown-bad

# The benches through sign-off and the crossing bench build only in their own
# folders and need nothing that the flow builds, so they run in a second lane
# beside the flow's steps; the lane's output follows the main lane's. Every
# step runs even after a failure, so that one run shows all of them, and a
# step of either lane that fails fails the whole.
CI_SIDE_STEPS := ci-tile-bench ci-top-bench check-crossing-bad
CI_MAIN_STEPS := $(filter-out $(CI_SIDE_STEPS),$(CI_STEPS))

# ci_lane STEPS: runs each step, prints its verdict line and ends with the
# lane's count line
define ci_lane
passed=0; failed=0; failures=""; \
for step in $(1); do \
  echo "==== $$step"; start=$$(date +%s); \
  if $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step; then \
    passed=$$((passed + 1)); verdict=passed; \
  else \
    failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$step"; \
  fi; \
  echo "==== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
done; \
echo "lane: $$passed passed, $$failed failed$${failures:+, failed:$$failures}"
endef

ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/side_lane.log; \
	( $(call ci_lane,$(CI_SIDE_STEPS)) ) > $(CI_OUT)/side_lane.log 2>&1 & side=$$!; \
	( $(call ci_lane,$(CI_MAIN_STEPS)) ) 2>&1 | tee $(CI_OUT)/main_lane.log; \
	wait $$side; \
	echo "==== second lane: $(CI_SIDE_STEPS)"; cat $(CI_OUT)/side_lane.log; \
	passed=0; failed=0; lanes=0; \
	for log in $(CI_OUT)/main_lane.log $(CI_OUT)/side_lane.log; do \
	  line=$$(grep "^lane: " $$log | tail -1); \
	  if [ -z "$$line" ]; then echo "FAIL  $$log has no count line"; failed=$$((failed + 1)); continue; fi; \
	  lanes=$$((lanes + 1)); \
	  passed=$$((passed + $$(echo "$$line" | sed -E 's/^lane: ([0-9]+) passed.*/\1/'))); \
	  failed=$$((failed + $$(echo "$$line" | sed -E 's/^lane: [0-9]+ passed, ([0-9]+) failed.*/\1/'))); \
	done; \
	grep -h "^lane: .*failed:" $(CI_OUT)/main_lane.log $(CI_OUT)/side_lane.log | sed 's/^lane: .*failed:/failed:/'; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$lanes -eq 2 -a $$passed -eq $(words $(CI_STEPS))

# ---------------------------------------------------------------- scan shift
SCAN_SHIFT       := python3 scripts/scan_shift.py --bench scripts/scan_shift_tb.sv \
                    --liberty $(LIBS_SS) --simulator '$(SIMULATE)'
TILE_NETLIST     := build/ddc_tile/place.v
TOP_NETLIST      := build/ddc_top/place.v
TILE_SCAN_REPORT := build/ddc_tile/reports/scan_chains.rpt
TOP_SCAN_REPORT  := build/ddc_top/reports/scan_chains.rpt

.PHONY: check-scan-tile check-scan-top check-scan-bad

check-scan-tile:
	$(SCAN_SHIFT) --top ddc_tile --netlist $(TILE_NETLIST) --report $(TILE_SCAN_REPORT) \
	  --out build/scan_tile

check-scan-top:
	$(SCAN_SHIFT) --top ddc_top --netlist $(TILE_NETLIST) --netlist $(TOP_NETLIST) \
	  --report $(TOP_SCAN_REPORT) --block-report ddc_tile=$(TILE_SCAN_REPORT) --out build/scan_top

# The first scan input of the tile's netlist is tied low in a copy, which
# cuts one chain; the check must fail on it. In a second copy the first
# scan enable passes an inverter, which must fail too.
check-scan-bad:
	@mkdir -p build/scan_bad
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'"'"'b0)/' $(TILE_NETLIST) > build/scan_bad/place.v
	! $(SCAN_SHIFT) --top ddc_tile --netlist build/scan_bad/place.v --report $(TILE_SCAN_REPORT) \
	  --out build/scan_bad > build/scan_bad/check.log
	grep -q "^FAIL  chain [0-9]*: .*chain cut at a constant 0" build/scan_bad/check.log
	grep -q "^FAIL  simulation: [0-9]* mismatches at scan_out" build/scan_bad/check.log
	net=$$(grep -m1 -o '\.SE([^)]*)' $(TILE_NETLIST) | sed 's/^\.SE(\(.*\))$$/\1/'); \
	sed -e '0,/\.SE(/s/\.SE([^)]*)/.SE(scan_bad_enable)/' \
	  -e "/^endmodule/i wire scan_bad_enable;\nINVx1_ASAP7_75t_L scan_bad_inverter (.A($$net), .Y(scan_bad_enable));" \
	  $(TILE_NETLIST) > build/scan_bad/inverted.v
	! $(SCAN_SHIFT) --top ddc_tile --netlist build/scan_bad/inverted.v --report $(TILE_SCAN_REPORT) \
	  --out build/scan_bad/inverted > build/scan_bad/inverted.log
	grep -q "^FAIL  .*: SE is driven from scan_en inverted" build/scan_bad/inverted.log
	@echo "scan shift check failed on the cut chain and on the inverted scan enable"

# ---------------------------------------------------------------- scan stitch
# The stitch of the small case must pass its own check, and a copy of it in
# which one change of clock branch has no lockup latch must fail.
SCAN_STITCH_CASE := tests/cases/scan_stitch
SCAN_STITCH_OUT  := $(CI_OUT)/scan_stitch

.PHONY: check-scan-stitch-bad

check-scan-stitch-bad:
	@mkdir -p $(SCAN_STITCH_OUT)
	python3 flow/scan_stitch.py $(SCAN_STITCH_CASE)/cells.txt --chains 2 --tail-clocks axi_aclk:0 \
	  --tcl $(SCAN_STITCH_OUT)/stitch.tcl --report $(SCAN_STITCH_OUT)/chains.rpt > $(SCAN_STITCH_OUT)/stitch.log
	grep -q "^branch changes [0-9]*: [0-9]* behind a lockup latch, 0 without" $(SCAN_STITCH_OUT)/chains.rpt
	! python3 flow/scan_stitch.py $(SCAN_STITCH_CASE)/cells.txt \
	  --check $(SCAN_STITCH_CASE)/missing_lockup.tcl > $(SCAN_STITCH_OUT)/check.log
	grep -q "^FAIL  chain 1: .* without a lockup latch" $(SCAN_STITCH_OUT)/check.log
	@echo "scan stitch check passed the case and failed on the missing lockup latch"

# ---------------------------------------------------------------- reset with unknown start
RESET_XCHECK := python3 scripts/reset_xcheck.py --design design.json --bench scripts/reset_xcheck_tb.sv \
                --liberty $(LIBS_SS) --simulator '$(SIMULATE)'

.PHONY: check-reset-x check-reset-x-bad

check-reset-x:
	$(RESET_XCHECK) --out build/reset_xcheck

# A copy of the tile control without the reset of out_valid must leave
# jesd_valid unknown once run rises.
check-reset-x-bad:
	@mkdir -p build/reset_xcheck_bad
	sed "/^ *out_valid <= 1'b0;/d" rtl/tile/ddc_tile_ctrl.sv > build/reset_xcheck_bad/ddc_tile_ctrl.sv
	! cmp -s rtl/tile/ddc_tile_ctrl.sv build/reset_xcheck_bad/ddc_tile_ctrl.sv
	! $(RESET_XCHECK) --swap rtl/tile/ddc_tile_ctrl.sv=build/reset_xcheck_bad/ddc_tile_ctrl.sv \
	  --out build/reset_xcheck_bad > build/reset_xcheck_bad/check.log
	grep -q "^FAIL  [0-9]* unknown control output bits after reset" build/reset_xcheck_bad/check.log
	@echo "reset check failed on the copy without the out_valid reset"

# ---------------------------------------------------------------- hand-off manifest
# A hand-off with one view missing and one empty must fail and leave no
# manifest. One whose tile GDS differs from what a run read, and whose top
# netlist nothing read, must fail on both.
HANDOFF_BAD       := tests/cases/handoff/missing_view
HANDOFF_DIFFERING := tests/cases/handoff/differing_view

.PHONY: check-handoff-manifest-bad

check-handoff-manifest-bad:
	@mkdir -p $(CI_OUT)/handoff_bad
	! python3 scripts/handoff_manifest.py $(HANDOFF_BAD) --levels ddc_tile ddc_top --signoff $(HANDOFF_BAD) \
	  --out $(CI_OUT)/handoff_bad/MANIFEST > $(CI_OUT)/handoff_bad/check.log
	grep -q "^FAIL  .*ddc_top/ddc_top_shift.sdc is missing" $(CI_OUT)/handoff_bad/check.log
	grep -q "^FAIL  .*ddc_tile/ddc_tile_ff.lib is empty" $(CI_OUT)/handoff_bad/check.log
	test ! -e $(CI_OUT)/handoff_bad/MANIFEST
	! python3 scripts/handoff_manifest.py $(HANDOFF_DIFFERING) --levels ddc_tile ddc_top \
	  --signoff $(HANDOFF_DIFFERING)/signoff --checks $(HANDOFF_DIFFERING)/checks/read.json \
	  --out $(CI_OUT)/handoff_bad/MANIFEST.differing > $(CI_OUT)/handoff_bad/differing.log
	grep -q "^FAIL  .*ddc_tile/ddc_tile.gds differs from the file read by ddc_tile sign-off run" \
	  $(CI_OUT)/handoff_bad/MANIFEST.differing
	grep -q "^FAIL  .*ddc_top/ddc_top.v is read by no sign-off run and no view check" \
	  $(CI_OUT)/handoff_bad/MANIFEST.differing
	@echo "hand-off manifest failed on the missing, empty, differing and unread views"

# ---------------------------------------------------------------- hand-off SPEF
# The hand-off takes the views' extraction only where it equals the sign-off
# run's but for the date line. Two SPEF headers that differ in the date alone
# must pass, and a copy that also differs in a unit must fail.
HANDOFF_SPEF_BAD := $(CI_OUT)/handoff_spef_bad

.PHONY: check-handoff-spef-bad

check-handoff-spef-bad:
	rm -rf $(HANDOFF_SPEF_BAD) && mkdir -p $(HANDOFF_SPEF_BAD)
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "ddc_tile"' '*DATE "09:06:32 Monday December 21, 2026"' \
	  '*T_UNIT 1 NS' '*C_UNIT 1 PF' > $(HANDOFF_SPEF_BAD)/views.spef
	sed 's/09:06:32 Monday December 21/14:51:07 Wednesday December 23/' $(HANDOFF_SPEF_BAD)/views.spef \
	  > $(HANDOFF_SPEF_BAD)/run.spef
	sed 's/C_UNIT 1 PF/C_UNIT 1 FF/' $(HANDOFF_SPEF_BAD)/run.spef > $(HANDOFF_SPEF_BAD)/changed.spef
	$(SAME_SPEF) $(HANDOFF_SPEF_BAD)/views.spef $(HANDOFF_SPEF_BAD)/run.spef > $(HANDOFF_SPEF_BAD)/date.log
	! $(SAME_SPEF) $(HANDOFF_SPEF_BAD)/views.spef $(HANDOFF_SPEF_BAD)/changed.spef > $(HANDOFF_SPEF_BAD)/check.log
	grep -q "^same_bytes: FAIL, the two files differ" $(HANDOFF_SPEF_BAD)/check.log
	@echo "the SPEF comparison passed a new date and failed on a changed unit"

# ---------------------------------------------------------------- release commits
# A scratch repository with a design commit and three record commits: one
# that changes the record alone and an empty one must pass, and one that also
# changes design.json must fail. A bench file that the build reads but that
# was never committed must fail too.
RELEASE_BAD := $(CI_OUT)/release_bad
RELEASE_GIT := git -c user.name=ci -c user.email=ci@localhost -c commit.gpgsign=false
RELEASE_RUN  = (cd $(RELEASE_BAD)/repo && python3 $(abspath scripts/release_commits.py) ../summary.txt $(1)) >

.PHONY: check-release-commits-bad

check-release-commits-bad:
	rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)/repo/runs
	cd $(RELEASE_BAD)/repo && git init -q && echo 1 > runs/signoff.csv && echo 1 > design.json && \
	  $(RELEASE_GIT) add runs/signoff.csv design.json && $(RELEASE_GIT) commit -qm design && \
	  printf "commit %s\ntree clean\n" $$(git rev-parse HEAD) > ../summary.txt
	cd $(RELEASE_BAD)/repo && $(RELEASE_GIT) commit -q --allow-empty -m "record, unchanged"
	$(RELEASE_RUN) $(abspath $(RELEASE_BAD))/empty.log
	cd $(RELEASE_BAD)/repo && echo 2 > runs/signoff.csv && $(RELEASE_GIT) commit -qam record
	$(call RELEASE_RUN,--sources design.json) $(abspath $(RELEASE_BAD))/record.log
	mkdir -p $(RELEASE_BAD)/repo/tb && : > $(RELEASE_BAD)/repo/tb/ddc_top_tb.sv
	! $(call RELEASE_RUN,--sources design.json tb/ddc_top_tb.sv) $(abspath $(RELEASE_BAD))/untracked.log
	grep -q "^FAIL  tb/ddc_top_tb.sv is not in the design commit" $(RELEASE_BAD)/untracked.log
	cd $(RELEASE_BAD)/repo && echo 2 > design.json && $(RELEASE_GIT) commit -qam "record and design"
	! $(RELEASE_RUN) $(abspath $(RELEASE_BAD))/check.log
	grep -q "^FAIL  design.json differs between the design commit and HEAD" $(RELEASE_BAD)/check.log
	@echo "release commit check passed the record commits and failed on a changed design file and an uncommitted bench file"

# ---------------------------------------------------------------- stream repeat
# The placed tile is streamed twice and must give the same bytes both times,
# and a copy with one byte changed must fail the comparison.
STREAM_BAD := $(TILE)/stream_bad

.PHONY: check-stream-repeat-bad

$(STREAM_BAD)/check.log: $(TILE)/place.def FORCE
	rm -rf $(@D) && mkdir -p $(@D)/logs
	$(call run_stream,$<,$(@D)/first.gds)
	$(call run_stream,$<,$(@D)/second.gds)
	python3 scripts/same_bytes.py $(@D)/first.gds $(@D)/second.gds
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[-100] ^= 1; \
	  open(sys.argv[2], 'wb').write(data)" $(@D)/first.gds $(@D)/changed.gds
	! python3 scripts/same_bytes.py $(@D)/first.gds $(@D)/changed.gds > $@
	grep -q "^same_bytes: FAIL, the two files differ" $@

check-stream-repeat-bad: $(STREAM_BAD)/check.log
	@echo "two streams of the placed tile were equal, and the changed copy failed"
