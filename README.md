# Cheadlebrook DDC

The wideband digital down-converter of a multi-band 4T4R base-station
receiver, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C). Four 12-bit ADCs
deliver four samples per clock. Sixteen identical DDC tiles each select one
ADC, mix one band to baseband with a four-phase NCO, decimate by eight
through three polyphase half-band filters and deliver one complex sample
every two clocks as a 32-bit JESD204C word. A top partition holds the ADC
ingress and spine broadcast, the per-tile source selects, an AXI4-Lite
register file, the run, sync and channel stop control and the JESD egress.

![The top after routing, run r23](runs/r23_top_final.png)

## Status

Release 1.3.1 (design commit `60d59ad`, record commit `af8f825`, tag
`v1.3.1`) is the signed-off hand-off. Run r23 ran the release procedure on a
clean clone of `60d59ad`: `make signoff` passed all 23 steps with SIGNOFF
PASS for `ddc_tile` (27 checks) and `ddc_top` (29 checks), and `make
release` at `af8f825` passed with the release bars ([run
r23](runs/r23_release.rst)). Every target of release 1.3 is met in it.

What changed since release 1.3, and why:

- The source select's copies of the source run with the half's run, as the
  registers that they shadow do: a channel resumed after a SOURCE load took
  two words from the old ADC. The bench's `stop_source` case, which failed
  before the mend, compares every lane with the model from the first word.
- The AXI command fields keep their hold check, since in scan capture they
  can change at the copies' capture edge (227 crossing hold cells again).
- The top's final setup margin is 16 ps (was 11), for flat setup on the
  delivered files, and the routed repairs read sign-off's extraction before
  the constraints, so that their port budgets count from sign-off's register
  ([run r22](runs/r22_source_hold.rst) reached hold at FF of +1.381 ps).
- The DDC interface corrects the AXI reset's ready timing after a write
  still completing and states eight timings it left out.

## Release 1.3 targets

Sign-off's figures (setup at SS, hold at FF); flat slack from the project's
flat timing on the delivered files; power at TT on the sustained workload.

| Figure | Target | Run r20 (1.3) | Run r23 (1.3.1) |
|---|---|---|---|
| Sign-off, both levels, one clean rebuild | PASS, record and release bars | PASS, both | PASS, both |
| Power, every channel running | at most 284.9 mW | 284.301 mW | 283.712 mW |
| Four channels stopped; idle ratio | at most 80%; 15% | 75.9%; 4.26% | 75.9%; 4.23% |
| Top's own regions, placement / final | at most 62% / 64% | 61.7% / 63.2% | 59.5% / 61.3% |
| Tile utilization, final | at most 54.3% | 53.9% | 53.9% |
| Setup / hold, tile | at least +10.4 / +4.7 ps | +11.5 / +6.2 ps | +11.9 / +6.2 ps |
| Setup / hold, top | at least +10.4 / +4.7 ps | +12.3 / +6.7 ps | +38.2 / +6.4 ps |
| Setup / hold, flat, delivered | at least +8.2 / +4.0 ps | **+5.52** / +6.2 ps | +12.33 / +6.24 ps |
| Top's hold cells (ADC, crossing, scan, other) | fewer than 1,134 | 854 (564, 92, 2, 196) | 1,025 (624, 227, 1, 173) |
| Latency, sync, run, hop | at most 24, 4, 4, 0 | 19, 4, 4, 0 | 19, 4, 4, 0 (final netlists) |
| SLVT final, tile / top; IR top | at most 28%; 2.5% | 14.0 / 6.1%; 1.77% | 14.1 / 5.3%; 1.64% |

## Known weaknesses

[DDC integration notes, section 10](doc/integration.rst): the repair margins
rest on gaps measured in one run, and sign-off's clock skew counts the lockup
latches (10.3); an unreachable mutant survives in the tile, the idle case
reads its leakage low and tile 15's stimulus is near DC (10.1); the
`axi_aclk` registers share scan chain 0, and an access just after some core
resets gets SLVERR (10.2); the abstracts' stub gaps rest on the technology
LEF's rules, the IR figure depends on how sign-off loads the tiles, DRC
covers sign-off's windows and LVS extracts no devices (10.4, 10.5). The
crossing's 227 hold cells stay in `signoff/pending`.

## Releases

| Release | Design commit | Record commit | Run | State |
|---|---|---|---|---|
| 1.0 | `b834c36` (tile at `37ef171`) | `e6c74d3` (tile's rows in `29c6c24`) | [r14](runs/r14_release.rst) | signed off |
| 1.0.1 | `bc5ec30` | `4a88253` (empty) | [r15](runs/r15_release.rst) | signed off |
| 1.1 | `61e3c15` | `7063cae` | [r16](runs/r16_release.rst) | signed off; crossing hold cells open |
| 1.2 | `4d4fba6` | `7cb265e` | [r17](runs/r17_release.rst) | signed off, the top as an ECO |
| 1.3 | `cd29117` | `536e90c` | [r20](runs/r20_release.rst) (r18, r19 failed) | signed off; flat setup on the delivered files missed |
| 1.3.1 | `60d59ad` | `af8f825` | [r23](runs/r23_release.rst) (r22 missed hold) | signed off; crossing hold cells open |

Each design commit rebuilds its release on a clean clone (DDC integration
notes, section 9.1).

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what
it uses: model tests, both benches through sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants`, the tile through placement and routed
views, the top's placement, early sign-off, floorplan, scan and reset checks,
the channel stop proof and every own check on bad inputs (30 steps at eight
threads, the benches in a second lane; 9 min 17 s with the installs on a
clean clone of `81bd8ac` with an empty HOME, beside a release run).

| Target | What it does |
|---|---|
| `make` | both levels to GDS with their LEF, Liberty and SDC views |
| `make signoff` | the rebuild, sign-off of both levels with `--record`, the hand-off in `build/handoff/`, the view checks, the manifest and every own check; verdicts in `build/signoff/summary.txt` |
| `make release` | on the record commit, sign-off of both levels with `--release` and the manifest again |
| `make report-power-breakdown`, `make report-hold-cells` | sign-off's power by unit and class; the top's hold cells by class before, between and after the final repair |
| `make check-stop-proof`, `make check-crossing-bad` | the channel stop proof; the crossing assertions on a slave whose fields follow the bus |

The tools are the sign-off command `signoff` (configurations in
`signoff/`), the tools named in [tools/](tools/README.rst), SymbiYosys,
Verilator, OpenROAD, KLayout, Python 3 with NumPy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts. Documents: [DDC specification](doc/spec.rst),
[DDC interface](doc/interface.rst), [design review](doc/design_review.rst),
[DDC integration notes](doc/integration.rst), [runs](runs/README.rst).
