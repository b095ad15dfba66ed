# ============================================================================
# crossing.mk : held command fields of the AXI command crossing
# ============================================================================

CROSSING_OUT  ?= build/crossing
CROSSING_RUN  ?= +test=axi +period_ns=0.90422
CROSSING_TIME ?= 600

# The RTL instantiates the kit's clock gate, which the simulator takes from
# a model of its own.
CROSSING_MODELS := tests/cases/crossing/clock_gate.sv

CROSSING_DESIGN = $(shell python3 -c "import json; design = json.load(open('design.json')); \
                    print(*design['files'], *design['bench']['files'])")

# The bench is built as at sign-off, so that the assertions of the RTL are
# evaluated as they are there.
CROSSING_BUILD = verilator --binary --timing --timescale 1ns/1ps --top-module ddc_top_tb \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
                 -j $(or $(THREADS),4)

# crossing_run DIR, COPIES: the bench built with the named sources taken
# from DIR/rtl, and one run of it, judged by the assertions in its log. The
# run would stop at its first error, so the error limit is raised to let
# every failing assertion report.
define crossing_run
$(CROSSING_BUILD) --Mdir $(1)/obj -o bench $(CROSSING_MODELS) \
  $(foreach file,$(CROSSING_DESIGN),$(if $(filter $(2),$(notdir $(file))),$(1)/rtl/$(notdir $(file)),$(file))) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
timeout $(CROSSING_TIME) $(1)/obj/bench $(CROSSING_RUN) +verilator+error+limit+1000 > $(1)/run.log 2>&1 || true
endef

.PHONY: check-crossing-bad

# ---------------------------------------------------------------- bad input
# A copy of the AXI slave whose command fields follow the bus while their
# command is outstanding. The bench drives the complement of the last
# transfer while a valid is low, so the fields move under the register
# file, and the run must report both of the register file's assertions
# that they hold.
CROSSING_FIELDS := $(CROSSING_OUT)/fields

check-crossing-bad:
	rm -rf $(CROSSING_FIELDS) && mkdir -p $(CROSSING_FIELDS)/rtl
	sed -e 's/if (aw_take) begin/if (aw_take | write_pending) begin/' \
	    -e 's/if (w_take) begin/if (w_take | write_pending) begin/' \
	    -e 's/if (ar_take) begin/if (ar_take | read_pending) begin/' \
	    rtl/top/ddc_axi_slave.sv > $(CROSSING_FIELDS)/rtl/ddc_axi_slave.sv
	test $$(grep -c '_take | \(write\|read\)_pending) begin' $(CROSSING_FIELDS)/rtl/ddc_axi_slave.sv) -eq 3
	$(call crossing_run,$(CROSSING_FIELDS),ddc_axi_slave.sv)
	grep -q "Assertion failed in ddc_top_tb\.dut\.u_register_file\.write_fields_stable" $(CROSSING_FIELDS)/run.log
	grep -q "Assertion failed in ddc_top_tb\.dut\.u_register_file\.read_fields_stable" $(CROSSING_FIELDS)/run.log
	@echo "crossing check: both field assertions failed on the slave whose fields follow the bus"
