# Cheadlebrook DDC

The wideband digital down-converter of a multi-band 4T4R base-station
receiver, implemented in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C). Four 12-bit
ADCs deliver four samples per clock (4.42368 GS/s). Sixteen identical DDC
tiles each select one ADC, mix one band to baseband with a four-phase NCO,
decimate by eight through three polyphase half-band filters and deliver one
complex sample every two clocks (552.96 MS/s) as a 32-bit word for the
JESD204C transport layer. A top partition holds the ADC ingress and spine
broadcast, the per-tile source selects, an AXI4-Lite register file with its
configuration bus, the run and sync control tree and the JESD egress.

![Top partition after routing, run r15](runs/r15_top_final.png)

## Status

Release 1.0.1 is **signed off**. The tile and the top gave SIGNOFF PASS in
run r15, with the record and with the release bars, and `signoff/pending`
holds no row, so nothing of its sign-off or hand-off is open. Everything
from the specification and reference model to the hand-off views, the own
checks and the exit criteria is closed at both levels. Release 1.1 is open,
in progress with no commits yet.

The known weaknesses below stay listed until they are answered, and the
[DDC integration notes, section 10](doc/integration.rst) describe each.

- An unreachable mutant survives in the tile, and the idle power case starts from unknown state (10.1).
- The `axi_aclk` registers share scan chain 0, and an access just after some core resets gets SLVERR (10.2).
- The ADC inputs are the top's tightest setup path (+8.2 ps flat) and carry 1,025 of its 2,624 hold cells (10.3).
- The `clk` port registers spread by 39.9 ps against 45.2 ps, and the skew shares were derived again (10.3).
- The routed ECO only takes hold cells out, so a hold miss after extraction has no routed repair (10.3).
- The top's IR figure depends on how sign-off loads the tiles, and holds for 60-um bumps (10.4).
- The north strip's clipped VSS stripe is joined by the routed ECO, and the grid is unchanged (10.4).
- DRC covers the sign-off command's windows, and LVS extracts no devices (10.5).
- The Liberty views and the delivered SPEF come from different extractions (10.5).
- The SDC view check misses a setup budget under 30 ps too large, and abstracts need the die at the origin (10.5).

## Targets and results

Figures come from run r15, the run of release 1.0.1 at design commit
`bc5ec30`, which gave every figure of the sign-off reports and of flat
timing of run r14 again. The last column names the run of each figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile, extracted, SS/TT/FF | 904.22 ps | setup +16.2 ps at SS, hold +5.1 ps at FF, sign-off | r15 |
| Core clock, top, extracted, SS/TT/FF | 904.22 ps | setup +10.4 ps at SS (ADC input), hold +4.7 ps at FF (scan link in the top), sign-off | r15 |
| Flat timing across the hierarchy, SS/FF, func/shift | no negative slack | setup +8.2 ps (SS, ADC input), hold +4.0 ps (FF, top scan link), across the boundary +150.4 / +6.9 ps, from the layout tool's extraction | r15 |
| Outputs per 1,000 cycles, tile and top | at least 500 | 500 | r15, bench `workload` runs |
| ADC pin to JESD pin less group delay | at most 24 cycles | 19, equal in every tile, on the RTL and on the final netlists of both levels | r15, top bench `latency` |
| Run latency (pin to frozen or resumed) and sync latency (pin to phase load) | at most 4 cycles each | 4 and 4, equal in every tile | r15, top bench `stops` and `latency` |
| Mismatched words after a synchronized hop | 0 | 0 | r15, top bench `workload`, `hop`, `hop_runlow`, `pause` |
| Die area, tile and top (goals of the lock) | at most 7,200 and 150,000 um2 | 6,332.7 um2 (68.58 x 92.34 um) and 134,185 um2 (634.7 x 211.4 um) | r15 |
| Cells, tile and top's own (estimates 29,000 and 14,000) | caps 58,000 and 28,000 | tile 21,487 synthesized and 22,352 placed, top 11,644 synthesized and 19,181 placed | r15 |
| Number of tiles | 12 to 16 | 16 (about 377,000 placed cells in all) | r03, r15 |
| Tile utilization at the start, tile aspect | 52%, at most 1.5 | 51.8% floorplan and 54.3% final, aspect 1.35 | r15 |
| Top outline | about 3:1 | 634.7 x 211.4 um (3.0:1), 8 um channels, 12 um spine | r15 |
| SLVT share at each level | at most 28% | tile 26.8% placed, 25.6% final; top 4.0% placed, 4.2% final | r15 |
| Coverage, tile and top | 90% of lines and branches | 100% and 100% at both levels | r15 |
| Mutants caught, tile and top | 26 of 30 and 14 of 20 | tile 29 and 20, top 30 and 20 | r15 |
| Static IR drop, shares of the tile and of the top (60-um bumps) | 0.5% and 2.5% | tile 0.19%, top 1.67% VDD and 2.05% VSS | r13, r15 |
| Clock skew across the hierarchy | 100 ps | flat: 68.1 ps in the top, 56.5 ps across the boundary, 14.2 ps in a tile (SS); sign-off: 84.0 ps over the top's registers, 18.4 ps in the tile | r15 |
| Power on the workload, TT | none | tile 17.0 mW, top 293.6 mW, 272.2 mW of it in the tiles | r15 |
| Idle to full-load power ratio | at most 15% | 3.97% with run dropped after the workload filled every pipeline (11.7 mW), 3.71% with run low from power-up (10.9 mW), against 295.4 mW at full load, TT | r15 |
| DRC beyond the stock rules, routing, LVS | none | 0, 0, clean at both levels | r15 |
| Hand-off views read by a sign-off run or a view check | every view | 18 of 18, each the file that was read; two streams of each final DEF give the same bytes | r15 |
| Sign-off, tile and top | SIGNOFF PASS | SIGNOFF PASS at both levels, recorded and with the release bars | r15 |

## Releases

A checkout of a design commit rebuilds its release, and the record commit
adds only `runs/signoff.csv`. The releases are listed below, and their
procedure, changes and reasons are in the
[DDC integration notes, section 9](doc/integration.rst).

| Release | Design commit | Record commit | Run | State |
|---|---|---|---|---|
| 1.0 | `b834c36` (tile built at `37ef171`, same database) | `e6c74d3` (tile's rows in `29c6c24`) | [r14](runs/r14_release.rst) | signed off |
| 1.0.1 | `bc5ec30` | `4a88253` (empty) | [r15](runs/r15_release.rst) | signed off |
| 1.1 | none yet | none yet | none | in progress |

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what
it uses. It runs the model's tests, both benches through the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the
tile's flow through placement with its equivalence proof, the top's
placement on views of the placed tile, the early sign-off of both levels,
the floorplan, utilization and SLVT checks, the tile's scan shift
simulation, the four-state reset check and the own checks' runs on bad
inputs, and ends with a line `N passed, M failed`. Other targets:

| Target | What it builds or checks |
|---|---|
| `make` (`make views`) | both levels to GDS with their LEF, Liberty and SDC views |
| `make signoff` | the rebuild, the sign-off command whole on the tile and the top with `--record`, the hand-off in `build/handoff/`, the view checks, the manifest, and every own check with the bench evidence of the final netlists; verdicts in `build/signoff/summary.txt` |
| `make release` | on the record commit, the check of the two commits, the sign-off command with `--release` on both levels (reports in `build/signoff/release`), and the manifest again |
| `make tile-place`, `make top-place` | a level through placement (`build/<level>/place.def`) |
| `make tile-final`, `make top-final`, `make tile-views`, `make top-views` | a level through clock tree, routing, ECO and fill to its final DEF, GDS, netlist and SPEF, and its LEF and SS, TT and FF Liberty (one session a corner) |
| `make check-stream-repeat`, `make check-lef-views`, `make check-sdc-views`, `make check-liberty-views` | a second stream of each final DEF, which must give the delivered GDS's bytes, and the delivered LEF, SDC and Liberty views against the final DEF, the netlists with their SPEF and the sign-off figures (DDC integration notes, section 3.1) |
| `make check-scan-tile`, `make check-scan-top`, `make check-reset-x` | scan shift simulation through every chain of a placed level, and four-state simulation of the top's RTL through reset with run low |
| `make check-flat-timing`, `make check-idle-power` | flat timing of the routed top and tiles at SS and FF, both modes, with skew and insertion delay, and standard-cell power of the routed top with run low against the workload |
| `make tile-equivalence` | the proof of the placed tile against the RTL |
| `make report-hold-cells` | a level's hold cells at the tree stage, global route and final, by the class of path they serve |
| `make exit-bench-final`, `make exit-evidence` | nine runs of the top bench (latency, stops, replays, hops, registers, resets, meeting) on the final netlists of both levels, and the record of their lines |
| `python3 model/gen_vectors.py` | the benches' vectors in `tests/cases/` |

The tools needed are the sign-off command `signoff` (the project's
sign-off, with its configurations in `signoff/`), the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/](tools/README.rst), OpenROAD for the layout pictures, KLayout for
the GDS stream, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` is a plain folder, or a link to a cache
folder, and is never committed. `make signoff` writes `runs/signoff.csv`
through `--record`, and the committed file comes from run r15.

The documents are the [DDC specification](doc/spec.rst), the
[DDC interface](doc/interface.rst) with the ports and registers, the
[design review](doc/design_review.rst), the
[DDC integration notes](doc/integration.rst) and the [runs](runs/README.rst).
