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

![Top partition after routing, run r16](runs/r16_top_final.png)

![The top's clock nets over its floorplan, run r16](runs/r16_top_clock.png)

## Status

Release 1.1 is **signed off**. The tile and the top gave SIGNOFF PASS in
run r16 with the record and with the release bars, and every own check and
view check passed on the same layouts. One target of the release is open
and listed in `signoff/pending`: the hold cells on the `clk` to `axi_aclk`
crossing (295) are not removed at their cause, which is the 20 ps allowed
between the two clock ports and not the block's trees (see below).

What changed since release 1.0.1, and why:

- The top's clock trunk now feeds each tile pin and each register group of
  the top from a tap of its column, each clock gate sits in the middle of
  its registers, and every group is balanced to the latest tile, first on
  global routes and again on the extracted routed layout. One leaf tree
  spread over the die had left 68.1 ps between communicating registers in
  the top; now 17.8 ps, and the mean insertion fell from 478 to 439 ps.
- The scan chains are stitched inside one clock branch wherever their
  length allows, with a lockup latch at each change of branch and at each
  tile exit. Stitching to the nearest flop had put 729 hold cells on scan
  links; now 8.
- The `axi_aclk` tree copies `clk`'s path up to the first column, so the
  crossing registers see both clocks within 9.3 ps (SS).
- Hold is repaired once, on the routed and extracted layout after the
  balance, and not at the tree stage or global route, where it had worked
  against arrivals up to 45 ps off. The top's hold cells fell from 2,741
  to 1,105.
- The Liberty views of both levels are characterised on sign-off's
  extraction, the SPEF that is delivered, and flat timing also runs on the
  delivered netlists and SPEF. The views had been up to 6.7 ps from the
  delivered SPEF.
- The skew shares of the specification are back at the first split:
  20 ps in a tile, 40 ps for the top's tree, 20 ps of mismatch.

The known weaknesses below stay listed until they are answered, and the
[DDC integration notes, section 10](doc/integration.rst) describe each.

- An unreachable mutant survives in the tile, and the idle power case starts from unknown state (10.1).
- The `axi_aclk` registers share scan chain 0, and an access just after some core resets gets SLVERR (10.2).
- The crossing keeps 295 hold cells, set by the 20 ps allowed between the clock ports (10.3).
- Sign-off's clock skew over all the top's clock pins reads 248.6 ps, because it counts the lockup latches (10.3).
- The routed hold repair works on the layout tool's extraction and aims 9 ps past the constraints (10.3, 10.5).
- The top's IR figure depends on how sign-off loads the tiles, and holds for 60-um bumps (10.4).
- The north strip's clipped VSS stripe is joined by the routed ECO, and the grid is unchanged (10.4).
- DRC covers the sign-off command's windows, and LVS extracts no devices (10.5).
- The SDC view check misses a setup budget under 30 ps too large, and abstracts need the die at the origin (10.5).

## Release 1.1 targets

Skew and insertion are the project's flat timing of the final layouts and
hold cells its `make report-hold-cells`; the others are sign-off's. Every
figure is at SS unless a corner is given, from run r16
([record](runs/r16_release.rst), with every attempt's figures).

| Figure | Run r15 | Target | Run r16 |
|---|---|---|---|
| Flat skew, communicating registers in the top | 68.1 ps | at most 40 ps | 17.8 ps |
| Flat skew, across the boundary | 56.5 ps | at most 60 ps | 18.1 ps |
| Flat skew, in a tile | 14.2 ps | at most 20 ps | 14.2 ps |
| Clock spread at the top's port registers (sign-off) | 39.9 ps | at most 20 ps | 18.0 ps (13.3 TT, 9.5 FF) |
| Top's own hold cells, final | 2,741 | at most 1,300 | 1,105 |
| Scan-link class | 729 | at most 100 | 8 |
| Crossing class | 434 | removed at the cause | 295, **open** (`signoff/pending`) |
| Setup SS / hold FF, tile | +16.2 / +5.1 ps | no lower | +16.2 / +5.1 ps |
| Setup SS / hold FF, top | +10.4 / +4.7 ps | no lower | +18.5 / +5.4 ps |
| Setup SS / hold FF, flat | +8.2 / +4.0 ps | no lower | +17.4 / +6.7 ps (+13.5 / +5.4 ps on the delivered SPEF) |
| Mean insertion, top's registers, SS / FF | 478 / 290 ps | lower | 439 / 270 ps |
| Top's own power and its clock share, TT | 21.3 mW, 6.07 mW | report | 21.1 mW, 6.35 mW |
| Idle to full-load power ratio, TT | 3.97% | at most 15% | 3.96% |
| ADC input window (setup SS + hold FF) and ADC hold cells | 25.7 ps, 1,113 | report | 26.3 ps, 637 |

## Targets and results

Figures come from run r16, the run of release 1.1 at design commit
`61e3c15`. The last column names the run of each figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile, extracted, SS/TT/FF | 904.22 ps | setup +16.2 ps at SS, hold +5.1 ps at FF, sign-off | r16 |
| Core clock, top, extracted, SS/TT/FF | 904.22 ps | setup +18.5 ps at SS (ADC input), hold +5.4 ps at FF (a source select in the top), sign-off | r16 |
| Flat timing across the hierarchy, SS/FF, func/shift | no negative slack | setup +17.4 ps (SS, inside a tile), hold +6.7 ps (FF, inside a tile), across the boundary +75.0 / +13.4 ps, on the layout tool's extraction; on the delivered netlists and SPEF setup +13.5 ps (SS, ADC input), hold +5.4 ps (FF, a source select in the top), across the boundary +76.7 / +11.1 ps | r16 |
| Outputs per 1,000 cycles, tile and top | at least 500 | 500 | r16, bench `workload` runs |
| ADC pin to JESD pin less group delay | at most 24 cycles | 19, equal in every tile, on the RTL and on the final netlists of both levels | r16, top bench `latency` |
| Run latency (pin to frozen or resumed) and sync latency (pin to phase load) | at most 4 cycles each | 4 and 4, equal in every tile | r16, top bench `stops` and `latency` |
| Mismatched words after a synchronized hop | 0 | 0 | r16, top bench `workload`, `hop`, `hop_runlow`, `pause` |
| Die area, tile and top (goals of the lock) | at most 7,200 and 150,000 um2 | 6,332.7 um2 (68.58 x 92.34 um) and 134,185 um2 (634.7 x 211.4 um) | r16 |
| Cells, tile and top's own (estimates 29,000 and 14,000) | caps 58,000 and 28,000 | tile 21,487 synthesized and 22,352 placed, top 11,644 synthesized and 17,880 placed | r16 |
| Number of tiles | 12 to 16 | 16 (about 376,000 placed cells in all) | r03, r16 |
| Tile utilization at the start, tile aspect | 52%, at most 1.5 | 51.8% floorplan and 54.3% final, aspect 1.35 | r16 |
| Top outline | about 3:1 | 634.7 x 211.4 um (3.0:1), 8 um channels, 12 um spine | r16 |
| SLVT share at each level | at most 28% | tile 26.8% placed, 25.6% final; top 4.6% placed, 2.2% final | r16 |
| Coverage, tile and top | 90% of lines and branches | 100% and 100% at both levels | r16 |
| Mutants caught, tile and top | 26 of 30 and 14 of 20 | tile 29 and 20, top 30 and 20 | r16 |
| Static IR drop, shares of the tile and of the top (60-um bumps) | 0.5% and 2.5% | tile 0.19%, top 1.67% VDD and 1.79% VSS | r13, r16 |
| Clock skew across the hierarchy | 100 ps | flat: 17.8 ps in the top, 18.1 ps across the boundary, 14.2 ps in a tile (SS); sign-off: 248.6 ps over all the top's clock pins, lockup latches included (28.1 ps over its registers), 18.4 ps in the tile | r16 |
| Power on the workload, TT | none | tile 17.0 mW, top 293.3 mW, 272.2 mW of it in the tiles | r16 |
| Idle to full-load power ratio | at most 15% | 3.96% with run dropped after the workload filled every pipeline (11.7 mW), 3.70% with run low from power-up (10.9 mW), against 295.2 mW at full load, TT | r16 |
| DRC beyond the stock rules, routing, LVS | none | 0, 0, clean at both levels | r16 |
| Hand-off views read by a sign-off run or a view check | every view | 18 of 18, each the file that was read; two streams of each final DEF give the same bytes | r16 |
| Sign-off, tile and top | SIGNOFF PASS | SIGNOFF PASS at both levels, recorded and with the release bars | r16 |

## Releases

A checkout of a design commit rebuilds its release, and the record commit
adds only `runs/signoff.csv`. The releases are listed below, and their
procedure, changes and reasons are in the
[DDC integration notes, section 9](doc/integration.rst).

| Release | Design commit | Record commit | Run | State |
|---|---|---|---|---|
| 1.0 | `b834c36` (tile built at `37ef171`, same database) | `e6c74d3` (tile's rows in `29c6c24`) | [r14](runs/r14_release.rst) | signed off |
| 1.0.1 | `bc5ec30` | `4a88253` (empty) | [r15](runs/r15_release.rst) | signed off |
| 1.1 | `61e3c15` | `7063cae` | [r16](runs/r16_release.rst) | signed off; crossing hold cells open |

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what
it uses. It runs the model's tests, both benches through the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the
tile's flow through placement with its equivalence proof, the tile's
routing and views on sign-off's extraction, the top's placement on them,
the early sign-off of both levels,
the floorplan, utilization and SLVT checks, the tile's scan shift
simulation, the four-state reset check and the own checks' runs on bad
inputs, and ends with a line `N passed, M failed` (26 steps, about 15
minutes). Other targets:

| Target | What it builds or checks |
|---|---|
| `make` (`make views`) | both levels to GDS with their LEF, Liberty and SDC views |
| `make signoff` | the rebuild, the sign-off command whole on the tile and the top with `--record`, the hand-off in `build/handoff/`, the view checks, the manifest, and every own check with the bench evidence of the final netlists; verdicts in `build/signoff/summary.txt` |
| `make release` | on the record commit, the check of the two commits, the sign-off command with `--release` on both levels (reports in `build/signoff/release`), and the manifest again |
| `make tile-place`, `make top-place` | a level through placement (`build/<level>/place.def`) |
| `make tile-final`, `make top-final`, `make tile-views`, `make top-views` | a level through clock tree, routing, clock balance and hold repair (top), ECO and fill to its final DEF, GDS, netlist and SPEF, and its LEF and SS, TT and FF Liberty on sign-off's extraction (one session a corner) |
| `make build/ddc_top/clock.png` | the picture of the top's clock nets over its floorplan |
| `make check-stream-repeat`, `make check-lef-views`, `make check-sdc-views`, `make check-liberty-views` | a second stream of each final DEF, which must give the delivered GDS's bytes, and the delivered LEF, SDC and Liberty views against the final DEF, the netlists with their SPEF and the sign-off figures (DDC integration notes, section 3.1) |
| `make check-scan-tile`, `make check-scan-top`, `make check-reset-x` | scan shift simulation through every chain of a placed level, and four-state simulation of the top's RTL through reset with run low |
| `make check-flat-timing`, `make check-flat-timing-delivered`, `make check-idle-power` | flat timing of the routed top and tiles at SS and FF, both modes, with skew against the specification's shares and insertion delay, on the layout tool's SPEF and on the delivered netlists and SPEF, and standard-cell power of the routed top with run low against the workload |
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
through `--record`, and the committed file comes from run r16.

The documents are the [DDC specification](doc/spec.rst), the
[DDC interface](doc/interface.rst) with the ports and registers, the
[design review](doc/design_review.rst), the
[DDC integration notes](doc/integration.rst) and the [runs](runs/README.rst).
