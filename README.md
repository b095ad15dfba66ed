# Cheadlebrook DDC

The wideband digital down-converter of a multi-band 4T4R base-station
receiver, in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C). Four 12-bit ADCs
deliver four samples per clock. Sixteen identical DDC tiles each select one
ADC, mix one band to baseband with a four-phase NCO, decimate by eight
through three polyphase half-band filters and deliver one complex sample
every two clocks as a 32-bit JESD204C word. A top partition holds the ADC
ingress and spine broadcast, the per-tile source selects, an AXI4-Lite
register file, the run, sync and channel stop control and the JESD egress.

![The top after routing, run r18](runs/r18_top_final.png)

## Status

Release 1.2 (design commit `4d4fba6`, record commit `7cb265e`, tag `v1.2`)
is the signed-off hand-off. Release 1.3 is **not signed off**; two whole
runs of `make signoff` on clean clones failed at the top, and the tile gave
SIGNOFF PASS in both:

- Run r18 (design commit `24486e1`): the top failed `electrical` (57 pins
  over the slew limit), `routing` and `drc` (markers at tile pins). The
  slew repair on sign-off's extraction (`72902a8`) mended the first.
- Run r19 (design commit `2b0c41f`): the top passed `electrical` and
  `routing` and failed `lvs` (one short) and `drc` (two V2 spacing
  markers), where the top's router ran along tile 8's 1-um edge band,
  which the tile's abstract leaves open, onto a pin's own wire that the
  abstract does not show ([run r19](runs/r19_release.rst)).
- Closing each abstract's edge band but for a column at each pin
  (`27f0534`, `ec43bce`) left the top's detailed route with 2,977
  violations on a development build; `2f3afba` took it back out. Run r19's
  short and markers are open, and no run r20 has been made.

No record commit was made and `make release` did not run for release 1.3.
The targets that run r18 measured are in the table below; run r19's build
was lost with its machine before its figures beyond the verdicts were read.

What changed since release 1.2, and why:

- **Channel stop in the source.** Release 1.2 made it as a functional ECO
  on release 1.1's routed top; the RTL, the top bench and the design file
  now hold it, the ECO left main (tag `v1.2` keeps it), and a formal proof
  shows that its one surviving mutant is equivalent (`make check-stop-proof`).
- **Repairs that follow the paths.** The stock repair before routing sized
  every cell once any end failed (5,022 of the top's placement). Each repair
  now works on the ends under its margin, cells outside their cones keep
  their synthesized size, and the spine's repeaters go into the buffer bands
  by rule.
- **Power recovery** between global and detailed routing trades SLVT for
  LVT and sizes cells down where setup stays above a derived margin.
- **Final repair on sign-off's extraction**, twice, in place of the layout
  tool's extraction and a 9-ps guard.
- **Crossing.** No hold check from the AXI slave's command fields into the
  register file, which the handshake keeps stable and the register file's
  assertions check in every bench run.

Margins and derivations: [DDC specification, section 10](doc/spec.rst);
method, power breakdowns and attempts: [run r18](runs/r18_release.rst).

## Release 1.3 targets

Sign-off's figures at SS (setup) and FF (hold) unless named; flat slack is
the project's flat timing on the delivered netlists and SPEF; power at TT on
the sustained workload. r17 is release 1.2's run, r18 this release's.

| Figure | Run r17 | Target | Run r18 |
|---|---|---|---|
| Sign-off of both levels from one clean rebuild | both SIGNOFF PASS (the top as `ddc_top-eco`) | SIGNOFF PASS with record and release bars | tile PASS; top FAIL on `electrical`, `routing`, `drc` |
| Power, every channel running | 293.7 mW | at most 284.9 mW | 284.2 mW: 16 tiles at 16.574, top's own 19.03 |
| Power with four channels stopped; idle ratio | 75.9%; 4.04% | at most 80%; at most 15% | not measured in r18 |
| Top's own regions, placement / final | 67.7% / 68.2% | at most 62% / 64% | 61.7% / 63.0% |
| Tile utilization, final | 54.3% | at most 54.3% | 53.9% |
| Setup / hold, tile | +16.2 / +5.1 ps | at least +10.4 / +4.7 ps | +11.5 / +6.2 ps |
| Setup / hold, top | +16.0 / +4.707 ps | at least +10.4 / +4.7 ps | +16.8 / +6.5 ps |
| Setup / hold, flat, delivered | +12.1 / +4.7 ps | at least +8.2 / +4.0 ps | not measured in r18 |
| Top's hold cells (ADC, crossing, scan, other) | 1,134 (637, 319, 13, 165) | fewer than 1,134, by class | 765 (518, 71, 0, 176) |
| Repair margins | -- | derived from measured figures | placement 0, tree and global route 5, recovery 11 / 25, final hold 6 and setup 11 ps (specification, section 10) |
| Latencies, hop, throughput | 19, 4, 4 cycles; 0; 500 | at most 24, 4, 4; 0; at least 500 | the same, in sign-off's bench and gate-level runs; final-netlist bench not run |
| SLVT share placed / final; IR drop | tile 26.8 / 25.6%, top 4.6 / 3.4%; 0.19%, 1.67 / 1.82% | at most 28%; 0.5%, 2.5% | tile 18.6 / 14.0%, top 5.0 / 6.2%; 0.18%, 1.66 / 1.79% |

## Known weaknesses

Each is described in the [DDC integration notes, section 10](doc/integration.rst).

- Release 1.3's top failed `lvs` and `drc` at tile pins on the spine edge in run r19, where its router ran along a tile's edge band; a first fix was taken back out (10.5).
- The recovery's and final repair's margins rest on gaps measured in one run; the crossing keeps 71 hold cells; sign-off's clock skew counts the lockup latches (10.3).
- The crossing's stability check sits in the RTL, since sign-off rejects a bench that reaches inside; an unreachable mutant survives in the tile; the idle case reads its leakage low; tile 15's stimulus is near DC (10.1).
- The `axi_aclk` registers share scan chain 0, and an access just after some core resets gets SLVERR (10.2); the IR figure depends on how sign-off loads the tiles, DRC covers sign-off's windows and LVS extracts no devices (10.4, 10.5).

## Releases

| Release | Design commit | Record commit | Run | State |
|---|---|---|---|---|
| 1.0 | `b834c36` (tile built at `37ef171`) | `e6c74d3` (tile's rows in `29c6c24`) | [r14](runs/r14_release.rst) | signed off |
| 1.0.1 | `bc5ec30` | `4a88253` (empty) | [r15](runs/r15_release.rst) | signed off |
| 1.1 | `61e3c15` | `7063cae` | [r16](runs/r16_release.rst) | signed off; crossing hold cells open |
| 1.2 | `4d4fba6` | `7cb265e` | [r17](runs/r17_release.rst) | signed off, the top as an ECO; crossing hold cells open |
| 1.3 | `24486e1` (run r18), `2b0c41f` (run r19) | none | [r18](runs/r18_release.rst), [r19](runs/r19_release.rst) | not signed off: top failed `electrical`, `routing`, `drc` (r18), `lvs`, `drc` (r19) |

Each design commit rebuilds its release on a clean clone; the procedure and
every release's changes are in the DDC integration notes, section 9.

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what
it uses: model tests, both benches through sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants`, the tile through placement and routed
views, the top's placement, early sign-off, floorplan, scan and reset checks,
the channel stop proof and every own check on bad inputs (30 steps at eight
threads; 29 minutes with the installs on a clean clone of `be7c26e` with an
empty HOME, over the 20-minute aim since the tile's routed views now take
four sign-off extractions).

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
