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

bench_checks = lock,design,bench$(if $(filter 1,$(1)),$(comma)mutants)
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
	@echo "every own check failed on its bad input"

# ---------------------------------------------------------------- CI sequence
CI_STEPS := ci-model ci-tile-bench ci-top-bench ci-tile-place ci-tile-equivalence \
            ci-tile-early ci-top-early ci-tile-floorplan \
            $(if $(filter 1,$(CI_TOP_PLACE)),ci-top-floorplan) ci-bad-inputs

# Every step runs even after a failure, so that one run shows all of them.
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CI_MAKEFILE) $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$step"; \
	  fi; \
	  echo "==== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
