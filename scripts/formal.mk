# ============================================================================
# formal.mk : formal proof of the channel stop
# ============================================================================

THREADS       ?= 4
FORMAL_OUT    := build/formal
FORMAL_SBY    := formal/channel_stop.sby
FORMAL_PREFIX := $(FORMAL_OUT)/channel_stop
FORMAL_TASKS  := proof miter resets cover
FORMAL_RUN    := sby -f -j $(THREADS) --prefix $(FORMAL_PREFIX) $(FORMAL_SBY)
STOP_SOURCE   := rtl/top/ddc_channel_stop.sv
STOP_MUTANT   := $(FORMAL_OUT)/mutant/ddc_channel_stop_mutant.sv
STOP_BROKEN   := $(FORMAL_OUT)/broken/ddc_channel_stop.sv

.PHONY: check-stop-proof check-stop-proof-bad

# ---------------------------------------------------------------- proof
# The miter reads the surviving mutant of sign-off's draw, which holds
# stop_active at 1 in the extra-edge term. Every task must end in PASS, so
# an error, a time-out or an unknown induction fails the check.
check-stop-proof:
	@mkdir -p $(dir $(STOP_MUTANT))
	@sed -e 's/^module ddc_channel_stop /module ddc_channel_stop_mutant /' \
	  -e '/assign fix /s/ & stop_active & / \& {NUM_TILES{1'"'"'b1}} \& /' $(STOP_SOURCE) > $(STOP_MUTANT)
	@grep -q "assign fix .*{NUM_TILES{1'b1}} & ~stop_staged" $(STOP_MUTANT) \
	  || { echo "channel stop proof: FAIL, the mutant was not made"; exit 1; }
	@rm -rf $(addprefix $(FORMAL_PREFIX)_,$(FORMAL_TASKS))
	@start=$$(date +%s); \
	$(FORMAL_RUN) $(FORMAL_TASKS) > $(FORMAL_OUT)/channel_stop.log 2>&1; \
	for task in $(FORMAL_TASKS); do \
	  status=$$(cut -d' ' -f1 $(FORMAL_PREFIX)_$$task/status 2>/dev/null); \
	  if [ "$$status" != PASS ]; then \
	    echo "channel stop proof: FAIL, task $$task ended $${status:-without a status}"; exit 1; \
	  fi; \
	done; \
	depth=$$(awk '$$1 == "depth" {print $$2}' $(FORMAL_PREFIX)_proof/config.sby); \
	echo "channel stop proof: PASS, k-induction at depth $$depth (invariant, mutant miter, reset order)," \
	  "every cover reached, $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------- broken copy
# The copy counts channel_run in place of tile_run in the deficit, so an
# extra edge goes uncounted and a resumed channel runs with an odd deficit.
# The proof must fail there with a counterexample from reset.
check-stop-proof-bad:
	@mkdir -p $(dir $(STOP_BROKEN))
	@sed 's/half_run_en\[n\] ^ tile_run\[n\]/half_run_en[n] ^ channel_run[n]/' $(STOP_SOURCE) > $(STOP_BROKEN)
	@! cmp -s $(STOP_SOURCE) $(STOP_BROKEN) \
	  || { echo "channel stop proof on the broken copy: FAIL, the copy equals the source"; exit 1; }
	@rm -rf $(FORMAL_PREFIX)_broken
	@start=$$(date +%s); \
	$(FORMAL_RUN) broken > $(FORMAL_OUT)/channel_stop_broken.log 2>&1; \
	work=$(FORMAL_PREFIX)_broken; \
	status=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	step=$$(sed -n 's/.*Checking assertions in step \([0-9]*\)\.\..*/\1/p' $$work/engine_0/logfile_basecase.txt 2>/dev/null | tail -1); \
	if [ "$$status" = FAIL ] && [ -s $$work/engine_0/trace.vcd ] \
	  && grep -q "Assert failed in channel_stop_proof: running_deficit_zero" $$work/engine_0/logfile_basecase.txt; then \
	  echo "channel stop proof on the broken copy: FAIL as required, running_deficit_zero at step $$step," \
	    "trace $$work/engine_0/trace.vcd, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "channel stop proof on the broken copy: ended $${status:-without a status} with no counterexample"; \
	  exit 1; \
	fi
