# Cheadlebrook DDC

The wideband digital down-converter of a multi-band 4T4R base-station
receiver, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C). Four 12-bit ADCs
deliver four samples per clock. Sixteen identical DDC tiles each select one
ADC, mix one band to baseband with a four-phase NCO, decimate by eight
through three polyphase half-band filters and deliver one complex sample
every two clocks as a 32-bit JESD204C word. A top partition holds the ADC
ingress and spine broadcast, the per-tile source selects, an AXI4-Lite
register file, the run, sync and channel stop control and the JESD egress.

![The top after routing, run r20](runs/r20_top_final.png)

## Status

Release 1.3 (design commit `cd29117`, record commit `536e90c`, tag `v1.3`)
is the signed-off hand-off. Run r20 ran the release procedure on a clean
clone of `cd29117`: `make signoff` passed all 23 steps with SIGNOFF PASS
for `ddc_tile` (27 checks) and `ddc_top` (29 checks), and `make release` at
`536e90c` passed with the release bars ([run r20](runs/r20_release.rst)).

One target is missed: flat setup on the delivered netlists and SPEF,
+5.52 ps at SS against at least +8.2 ps, on `adc0_valid` into the ingress.
In flat timing the port budgets count from a tile register nearest the
mean clock arrival of all registers; the top alone counts from one of its
own, and reads the path at +12.3 ps. It is listed in `signoff/pending`.
Main's `ff171a9` raises the top's final setup margin from 11 to 16 ps for
it: run r21 read +9.78 ps there ([run r21](runs/r21_flat_setup.rst)), but
that design is not yet released.

What changed since release 1.2, and why: the channel stop moved from a
functional ECO (tag `v1.2`) into the RTL, with a formal proof that its one
surviving mutant is equivalent; repairs before routing work on the failing
cones only (the stock repair sized every cell); a power recovery trades SLVT
for LVT and downsizes above a derived margin; the final repair reads
sign-off's extraction in place of a 9-ps guard; the AXI command fields,
which the handshake keeps stable, lost their hold check; and the abstracts
write each pin stub and close their edge band below the pin layers (runs
r18 and r19 failed at tile pins). Margins: [DDC specification, section
10](doc/spec.rst); history: [DDC integration notes, section
9](doc/integration.rst).

## Release 1.3 targets

Sign-off's figures (setup at SS, hold at FF); flat slack from the project's
flat timing on the delivered files; power at TT on the sustained workload.

| Figure | Run r17 (1.2) | Target | Run r20 (1.3) |
|---|---|---|---|
| Sign-off, both levels, one clean rebuild | PASS (top as ECO) | PASS, record and release bars | PASS, both |
| Power, every channel running | 293.7 mW | at most 284.9 mW | 284.301 mW |
| Four channels stopped; idle ratio | 75.9%; 4.04% | at most 80%; 15% | 75.9%; 4.26% |
| Top's own regions, placement / final | 67.7% / 68.2% | at most 62% / 64% | 61.7% / 63.2% |
| Tile utilization, final | 54.3% | at most 54.3% | 53.9% |
| Setup / hold, tile | +16.2 / +5.1 ps | at least +10.4 / +4.7 | +11.5 / +6.2 ps |
| Setup / hold, top | +16.0 / +4.707 ps | at least +10.4 / +4.7 | +12.3 / +6.7 ps |
| Setup / hold, flat, delivered | +12.1 / +4.7 ps | at least +8.2 / +4.0 | **+5.52** / +6.2 ps (missed; run r21 +9.78) |
| Top's hold cells (ADC, crossing, scan, other) | 1,134 (637, 319, 13, 165) | fewer than 1,134 | 854 (564, 92, 2, 196) |
| Latency, sync, run, hop | 19, 4, 4, 0 | at most 24, 4, 4, 0 | 19, 4, 4, 0 (final netlists) |
| SLVT final, tile / top; IR top | 25.6 / 3.4%; 1.82% | at most 28%; 2.5% | 14.0 / 6.1%; 1.77% |

## Known weaknesses

Each is described in the [DDC integration notes, section 10](doc/integration.rst).

- Flat setup on the delivered files misses its target (above); the
  repair margins rest on gaps measured in one run; sign-off's clock skew
  counts the lockup latches (10.3).
- The crossing's stability check sits in the RTL; an unreachable mutant
  survives in the tile; the idle case reads its leakage low; tile 15's
  stimulus is near DC (10.1). The `axi_aclk` registers share scan chain 0,
  and an access just after some core resets gets SLVERR (10.2).
- The abstracts' 72 to 128 nm stub gaps rest on the technology LEF's rules;
  the IR figure depends on how sign-off loads the tiles; DRC covers
  sign-off's windows and LVS extracts no devices (10.4, 10.5).

## Releases

| Release | Design commit | Record commit | Run | State |
|---|---|---|---|---|
| 1.0 | `b834c36` (tile at `37ef171`) | `e6c74d3` (tile's rows in `29c6c24`) | [r14](runs/r14_release.rst) | signed off |
| 1.0.1 | `bc5ec30` | `4a88253` (empty) | [r15](runs/r15_release.rst) | signed off |
| 1.1 | `61e3c15` | `7063cae` | [r16](runs/r16_release.rst) | signed off; crossing hold cells open |
| 1.2 | `4d4fba6` | `7cb265e` | [r17](runs/r17_release.rst) | signed off, the top as an ECO |
| 1.3 | `cd29117` | `536e90c` | [r20](runs/r20_release.rst) (r18, r19 failed) | signed off; flat setup on the delivered files open |

Each design commit rebuilds its release on a clean clone (DDC integration
notes, section 9.1).

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what
it uses: model tests, both benches through sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants`, the tile through placement and routed
views, the top's placement, early sign-off, floorplan, scan and reset checks,
the channel stop proof and every own check on bad inputs (30 steps at eight
threads, the benches in a second lane; 16 min 16 s with the installs on a
clean clone of `b83bff4` with an empty HOME, beside a layout run).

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
