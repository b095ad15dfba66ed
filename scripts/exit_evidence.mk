# ============================================================================
# exit_evidence.mk : bench records of the fixed latencies and the hop
# ============================================================================

EVIDENCE_SIGNOFF      ?= build/signoff
EVIDENCE_OUT          ?= $(EVIDENCE_SIGNOFF)/exit_evidence.txt
EVIDENCE_TOP_NETLIST  ?= build/ddc_top/final.v
EVIDENCE_TILE_NETLIST ?= build/ddc_tile/final.v
EVIDENCE_DESIGN       ?= design.json
EVIDENCE_BENCH        ?= tb/ddc_top_tb.sv
EVIDENCE_LIMITS       ?= signoff/ddc_top.limits.toml
EVIDENCE_BENCH_OUT    ?= build/exit_bench

EXIT_EVIDENCE := python3 scripts/exit_evidence.py

.PHONY: exit-bench-final exit-evidence

# ---------------------------------------------------------------- final netlists of both levels
# The sign-off command's gate-level runs of the top take the tiles from RTL,
# so every run of the design file's bench is repeated here on the final
# netlists of the top and the tile together.
exit-bench-final:
	$(EXIT_EVIDENCE) simulate --top-netlist $(EVIDENCE_TOP_NETLIST) --tile-netlist $(EVIDENCE_TILE_NETLIST) \
	  --liberty $(LIBS_SS) --bench $(EVIDENCE_BENCH) --design $(EVIDENCE_DESIGN) --simulator '$(SIMULATE)' \
	  --out $(EVIDENCE_BENCH_OUT)

# ---------------------------------------------------------------- record
exit-evidence:
	$(EXIT_EVIDENCE) collect --signoff $(EVIDENCE_SIGNOFF) --design $(EVIDENCE_DESIGN) \
	  --netlist-runs $(EVIDENCE_BENCH_OUT) --limits $(EVIDENCE_LIMITS) --handoff $(HANDOFF) --out $(EVIDENCE_OUT)
