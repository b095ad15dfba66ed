# ============================================================================
# crossing.mk : held command fields behind the crossing hold exception
# ============================================================================

CROSSING_BAD  ?= build/crossing_bad
CROSSING_RUN  ?= +test=axi +period_ns=0.90422
CROSSING_TIME ?= 600

# The RTL instantiates the kit's clock gate, which the simulator takes from
# a model of its own.
CROSSING_MODELS := tests/cases/crossing/clock_gate.sv

# Sources as the design file lists them, with the copies of the bad case
# in place of their originals
CROSSING_COPIES  = ddc_axi_slave.sv
CROSSING_SOURCES = $(foreach file,$(shell python3 -c "import json; design = json.load(open('design.json')); \
                     print(*design['files'], *design['bench']['files'])"), \
                     $(if $(filter $(CROSSING_COPIES),$(notdir $(file))),$(CROSSING_BAD)/rtl/$(notdir $(file)),$(file)))

# The bench is built as at sign-off, so that the assertions of the RTL are
# evaluated as they are there.
CROSSING_BUILD = verilator --binary --timing --timescale 1ns/1ps --top-module ddc_top_tb \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
                 -j $(or $(THREADS),4)

.PHONY: check-crossing-bad

# ---------------------------------------------------------------- bad input
# A copy of the AXI slave whose command fields follow the bus while their
# command is outstanding. The bench drives the complement of the last
# transfer while a valid is low, so the fields move under the register
# file, and one bench run must report the register file's assertions that
# they hold. The run may stop at its first error, so the error limit is
# raised to let both assertions report.
check-crossing-bad:
	rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)/rtl
	sed -e 's/if (aw_take) begin/if (aw_take | write_pending) begin/' \
	    -e 's/if (w_take) begin/if (w_take | write_pending) begin/' \
	    -e 's/if (ar_take) begin/if (ar_take | read_pending) begin/' \
	    rtl/top/ddc_axi_slave.sv > $(CROSSING_BAD)/rtl/ddc_axi_slave.sv
	test $$(grep -c '_take | \(write\|read\)_pending) begin' $(CROSSING_BAD)/rtl/ddc_axi_slave.sv) -eq 3
	$(CROSSING_BUILD) --Mdir $(CROSSING_BAD)/obj -o bench $(CROSSING_MODELS) $(CROSSING_SOURCES) \
	  > $(CROSSING_BAD)/build.log 2>&1 || { tail -20 $(CROSSING_BAD)/build.log; exit 1; }
	! timeout $(CROSSING_TIME) $(CROSSING_BAD)/obj/bench $(CROSSING_RUN) +verilator+error+limit+100 \
	  > $(CROSSING_BAD)/run.log 2>&1
	grep -q "Assertion failed in ddc_top_tb\.dut\.u_register_file\.write_fields_stable" $(CROSSING_BAD)/run.log
	grep -q "Assertion failed in ddc_top_tb\.dut\.u_register_file\.read_fields_stable" $(CROSSING_BAD)/run.log
	@echo "crossing check: both field assertions failed on the slave that lets its fields follow the bus"
