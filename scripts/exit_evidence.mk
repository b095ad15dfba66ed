# ============================================================================
# exit_evidence.mk : bench records of the fixed latencies and the hop
# ============================================================================

EVIDENCE_SIGNOFF      ?= build/signoff
EVIDENCE_OUT          ?= $(EVIDENCE_SIGNOFF)/exit_evidence.txt
EVIDENCE_TOP_NETLIST  ?= build/ddc_top/final.v
EVIDENCE_TILE_NETLIST ?= build/ddc_tile/final.v
EVIDENCE_BENCH_OUT    ?= build/exit_bench

EXIT_EVIDENCE := python3 scripts/exit_evidence.py

.PHONY: exit-bench-final exit-evidence

# ---------------------------------------------------------------- final netlists of both levels
# The sign-off command's gate-level runs of the top take the tiles from RTL,
# so the top bench's latency, stops, replay, register, reset and meeting runs
# are repeated here on the final netlists of the top and the tile together.
exit-bench-final:
	$(EXIT_EVIDENCE) simulate --top-netlist $(EVIDENCE_TOP_NETLIST) --tile-netlist $(EVIDENCE_TILE_NETLIST) \
	  --liberty $(LIBS_SS) --bench tb/ddc_top_tb.sv --simulator '$(SIMULATE)' --out $(EVIDENCE_BENCH_OUT)

# ---------------------------------------------------------------- record
exit-evidence:
	$(EXIT_EVIDENCE) collect --signoff $(EVIDENCE_SIGNOFF) --netlist-runs $(EVIDENCE_BENCH_OUT) \
	  --limits signoff/ddc_top.limits.toml --handoff $(HANDOFF) --out $(EVIDENCE_OUT)
