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

![The ECO'd top after routing, run r17](runs/r17_top_final.png)

![The channel stop ECO's cells over the routed top, run r17](runs/r17_eco_cells.png)

## Status

Release 1.2 is **signed off**. The tile and the channel stop ECO on
release 1.1's routed top gave SIGNOFF PASS in run r17 with the record and
with the release bars, and every own check and view check passed on the
same layouts. One item stays open from release 1.1 and is listed in
`signoff/pending`: the hold cells on the `clk` to `axi_aclk` crossing are
not removed at their cause, the 20 ps allowed between the two clock ports
(295 in release 1.1, 319 in the ECO'd top).

What changed since release 1.1, and why:

- A three-band receiver must stop the channels of its unused band, so that
  their tiles draw only run-low power. The reserved word at offset 0xC of
  each channel is now its CONTROL register: bit 0 (STOP) is staged and
  takes effect at the next sync, at the same edge as that sync's FREQ,
  PHASE and SOURCE, and freezes the channel's source select, tile and JESD
  lane with their clock gates closed, as run low does
  ([DDC integration notes, section 7.1](doc/integration.rst)).
- The request came after freeze, so it is a functional ECO on release 1.1's
  routed top: a patch in `eco/` to copies of the RTL and the top
  testbench, and a scripted stage that copies the changed cones into the
  routed database, places them in free sites beside the logic they join,
  clocks and stitches the new registers by the branch rule, and routes,
  repairs and fills incrementally. No release cell moved or was resized;
  153 cells that the change leaves without a load were removed, each
  listed. The frozen RTL, scripts and benches are unchanged, `make` still
  builds release 1.1's databases, and the tile is release 1.1's in all
  sixteen instances.
- The ECO'd top is the top's hand-off from now on, signed off by the
  variant `ddc_top-eco` of the top's configuration, which includes the
  locked limits and adds a frozen table (ports, pins, pin order, outline,
  placement, clock tree apart from the new registers, M8 and M9).
- The release 1.2 testbench adds a run of the channel stop and keeps the
  release's runs; CI runs it on the patched RTL.

The known weaknesses below stay listed until they are answered, and the
[DDC integration notes, section 10](doc/integration.rst) describe each.

- An unreachable mutant survives in the tile, one of the channel stop survives the second draw, and the idle power case starts from unknown state (10.1).
- The `axi_aclk` registers share scan chain 0, and an access just after some core resets gets SLVERR (10.2).
- The crossing keeps 319 hold cells in the ECO'd top (295 in release 1.1), set by the 20 ps allowed between the clock ports (10.3).
- The ECO'd top's hold at FF is +4.707 ps against a target of +4.7 ps, and the layout tool reads that path 5.7 ps higher (10.3).
- Sign-off's clock skew over all the top's clock pins reads 249.2 ps, because it counts the lockup latches (10.3).
- The routed hold repair works on the layout tool's extraction and aims 9 ps past the constraints, a margin no model derives; the place stage's second setup repair sizes every cell (10.3). Both wait for a later layout release.
- Most ECO cells stand outside the fences, in the buffer bands and channels (10.3).
- The top's IR figure depends on how sign-off loads the tiles, and holds for 60-um bumps (10.4).
- The north strip's clipped VSS stripe is joined by the routed ECO, and the grid is unchanged (10.4).
- DRC covers the sign-off command's windows, and LVS extracts no devices (10.5).
- The SDC view check misses a setup budget under 30 ps too large, and abstracts need the die at the origin (10.5).

## Release 1.2 targets

Every figure is from run r17 ([record](runs/r17_release.rst), with the
paths that the ECO cost, its attempts and its cells) against release 1.1's
run r16, at SS unless a corner is given. Margins and full-load power are
sign-off's; flat slack is the project's flat timing on the delivered
netlists and SPEF; the stopped and idle cases are `make check-idle-power`
on the ECO's routed top at TT.

| Figure | Run r16 | Target | Run r17 |
|---|---|---|---|
| Sign-off of the ECO'd top, locked limits and frozen table | -- | SIGNOFF PASS, also with the release bars | SIGNOFF PASS, recorded and with the release bars |
| Existing cells moved, resized, removed | -- | 0, apart from removals the change needs, each listed | 0 moved, 0 resized; 153 removed, each listed with its cause (151 gates and hold cells left without a load, 2 registers of the reserved-word decode) |
| Cells added, nets rerouted (sign-off's frozen figures) | -- | report | 950 added (112 registers, 454 patch gates, 112 scan-link buffers, 233 repair buffers and sized copies, 39 hold cells), 2,054 nets rerouted |
| ECO stage's run time | -- | report | 29 s |
| Setup SS / hold FF, top | +18.5 / +5.4 ps | at least +10.4 / +4.7 ps | +16.0 / +4.707 ps |
| Setup SS / hold FF, flat | +13.5 / +5.4 ps | at least +8.2 / +4.0 ps | +12.1 / +4.7 ps (+17.4 / +6.7 ps on the layout tool's SPEF) |
| Power, channels 3, 4, 9 and 14 stopped, others on the workload, TT | -- | at most 80% of every channel running | 224.3 of 295.5 mW, 75.9%; each stopped tile 0.321 mW against 0.323 mW with run low |
| Power, every channel running, TT | 293.3 mW | within 1% of 293.3 mW | 293.7 mW (+0.11%) |
| Idle-to-full-load ratio | 3.96% | as in release 1.1 (at most 15%) | 4.04% |
| Coherent hop, ADC latency, run and sync latencies | 0, 19, 4, 4 | as in release 1.1 | 0, 19, 4, 4 in every running channel, on the patched RTL and the final netlists of both levels |
| Top's hold cells (crossing class) | 1,105 (295) | report | 1,134 (319); the ECO added 39 and removed 10 |

The ECO cost 2.6 ps of setup on the ADC inputs, whose budget follows the
mean `clk` arrival that its new registers moved 2.0 ps later, and 0.7 ps of
hold on a source-select path whose capture branch gained wire beside the
new nets; run r17 gives both paths. Release 1.1's own targets, against
release 1.0.1's figures, are in [run r16's record](runs/r16_release.rst).

## Targets and results

Figures come from run r17, the run of release 1.2 at design commit
`4d4fba6`, whose top is the channel stop ECO on release 1.1's routed top.
The last column names the run of each figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile, extracted, SS/TT/FF | 904.22 ps | setup +16.2 ps at SS, hold +5.1 ps at FF, sign-off | r16, r17 |
| Core clock, top, extracted, SS/TT/FF | 904.22 ps | setup +16.0 ps at SS (ADC input), hold +4.707 ps at FF (a source select in the top), sign-off | r17 |
| Flat timing across the hierarchy, SS/FF, func/shift | no negative slack | setup +17.4 ps (SS, inside a tile), hold +6.7 ps (FF, inside a tile), across the boundary +62.1 / +13.6 ps, on the layout tool's extraction; on the delivered netlists and SPEF setup +12.1 ps (SS, ADC input), hold +4.7 ps (FF, a source select in the top), across the boundary +69.1 / +11.4 ps | r17 |
| Outputs per 1,000 cycles, tile and top | at least 500 | 500 | r17, bench `workload` runs |
| ADC pin to JESD pin less group delay | at most 24 cycles | 19, equal in every tile, on the RTL and on the final netlists of both levels | r17, top bench `latency` |
| Run latency (pin to frozen or resumed) and sync latency (pin to phase load) | at most 4 cycles each | 4 and 4, equal in every running tile, also with channels stopped | r17, top bench `stops`, `latency` and `stop` |
| Mismatched words after a synchronized hop | 0 | 0 | r17, top bench `workload`, `hop`, `hop_runlow`, `pause`, `stop` |
| Die area, tile and top (goals of the lock) | at most 7,200 and 150,000 um2 | 6,332.7 um2 (68.58 x 92.34 um) and 134,185 um2 (634.7 x 211.4 um) | r16, r17 |
| Cells, tile and top's own (estimates 29,000 and 14,000) | caps 58,000 and 28,000 | tile 21,487 synthesized and 22,352 placed, top 12,117 synthesized and 18,677 placed | r17 |
| Number of tiles | 12 to 16 | 16 (about 376,000 placed cells in all) | r03, r17 |
| Tile utilization at the start, tile aspect | 52%, at most 1.5 | 51.8% floorplan and 54.3% final, aspect 1.35 | r16 |
| Top outline | about 3:1 | 634.7 x 211.4 um (3.0:1), 8 um channels, 12 um spine | r16, r17 |
| SLVT share at each level | at most 28% | tile 26.8% placed, 25.6% final; top 4.6% placed, 3.4% final | r16, r17 |
| Coverage, tile and top | 90% of lines and branches | 100% and 100% at both levels, the top on the release 1.2 bench and patched RTL | r17 |
| Mutants caught, tile and top | 26 of 30 and 14 of 20 | tile 29 and 20, top 30 and 20 (release 1.2 bench, default draw) | r17 |
| Static IR drop, shares of the tile and of the top (60-um bumps) | 0.5% and 2.5% | tile 0.19%, top 1.67% VDD and 1.82% VSS | r13, r17 |
| Clock skew across the hierarchy | 100 ps | flat: 17.8 ps in the top, 17.4 ps across the boundary, 14.2 ps in a tile (SS); sign-off: 249.2 ps over all the top's clock pins, lockup latches included, 18.4 ps in the tile | r16, r17 |
| Power on the workload, TT | none | tile 17.0 mW, top 293.7 mW, 272.2 mW of it in the tiles; 224.3 mW of the project's 295.5 mW with four channels stopped | r17 |
| Idle to full-load power ratio | at most 15% | 4.04% with run dropped after the workload filled every pipeline (11.9 mW), 3.77% with run low from power-up (11.2 mW), against 295.5 mW at full load, TT | r17 |
| DRC beyond the stock rules, routing, LVS | none | 0, 0, clean at both levels | r17 |
| Hand-off views read by a sign-off run or a view check | every view | 18 of 18, the top's from the ECO, each the file that was read; two streams of each final DEF give the same bytes | r17 |
| Sign-off, tile and top | SIGNOFF PASS | SIGNOFF PASS at both levels (the top as `ddc_top-eco`), recorded and with the release bars | r17 |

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
| 1.2 | `4d4fba6` | `7cb265e` | [r17](runs/r17_release.rst) | signed off; crossing hold cells open |

## Building and checking

The test command is `make ci`, which `.ci/run` calls after installing what
it uses. It runs the model's tests, both benches through the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the
release 1.2 patches and their bench on the patched RTL through `lock`,
`design`, `bench` and `coverage`, the tile's flow through placement with its equivalence proof, the tile's
routing and views on sign-off's extraction, the top's placement on them,
the early sign-off of both levels,
the floorplan, utilization and SLVT checks, the tile's scan shift
simulation, the four-state reset check and the own checks' runs on bad
inputs, and ends with a line `N passed, M failed` (28 steps; 19 minutes
with the installs on a clean clone of `3354d92` with an empty HOME). Other targets:

| Target | What it builds or checks |
|---|---|
| `make` (`make views`) | both levels to GDS with their LEF, Liberty and SDC views |
| `make signoff` | the rebuild with the channel stop ECO, the sign-off command whole on the tile and the ECO'd top with `--record`, the hand-off in `build/handoff/`, the view checks, the manifest, and every own check with the bench evidence of the final netlists; verdicts in `build/signoff/summary.txt` |
| `make release` | on the record commit, the check of the two commits, the sign-off command with `--release` on both levels (reports in `build/signoff/release`), and the manifest again |
| `make tile-place`, `make top-place` | a level through placement (`build/<level>/place.def`) |
| `make tile-final`, `make top-final`, `make tile-views`, `make top-views` | a level through clock tree, routing, clock balance and hold repair (top), ECO and fill to its final DEF, GDS, netlist and SPEF, and its LEF and SS, TT and FF Liberty on sign-off's extraction (one session a corner) |
| `make build/ddc_top/clock.png` | the picture of the top's clock nets over its floorplan |
| `make eco-source`, `make eco-synth`, `make eco-top` | the release 1.2 patches applied to copies of the RTL and the top testbench (`build/eco/src`), the patched top's synthesis, and the ECO on release 1.1's routed top to its final DEF, GDS, netlist and the picture of its cells (`build/ddc_top_eco`) |
| `make check-eco-frozen` | the ECO's removals and added registers against the exception list of its sign-off configuration |
| `make check-stream-repeat`, `make check-lef-views`, `make check-sdc-views`, `make check-liberty-views` | a second stream of each final DEF, which must give the delivered GDS's bytes, and the delivered LEF, SDC and Liberty views against the final DEF, the netlists with their SPEF and the sign-off figures (DDC integration notes, section 3.1) |
| `make check-scan-tile`, `make check-scan-top`, `make check-reset-x` | scan shift simulation through every chain of a placed level, and four-state simulation of the top's RTL through reset with run low |
| `make check-flat-timing`, `make check-flat-timing-delivered`, `make check-idle-power` | flat timing of the routed top and tiles at SS and FF, both modes, with skew against the specification's shares and insertion delay, on the layout tool's SPEF and on the delivered netlists and SPEF, and standard-cell power of the routed top with run low against the workload |
| `make tile-equivalence` | the proof of the placed tile against the RTL |
| `make report-hold-cells` | a level's hold cells at the tree stage, global route and final, by the class of path they serve |
| `make exit-bench-final`, `make exit-evidence` | the twelve runs of the release 1.2 top bench (latency, stops, replays, hops, registers, resets, meeting, channel stop) on the final netlists of both levels, and the record of their lines |
| `python3 model/gen_vectors.py` | the benches' vectors in `tests/cases/` |

The tools needed are the sign-off command `signoff` (the project's
sign-off, with its configurations in `signoff/`), the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/](tools/README.rst), OpenROAD for the layout pictures, KLayout for
the GDS stream, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` is a plain folder, or a link to a cache
folder, and is never committed. `make signoff` writes `runs/signoff.csv`
through `--record`, and the committed file comes from runs r16 (the tile and
release 1.1's top) and r17 (the ECO'd top, `ddc_top-eco`).

The documents are the [DDC specification](doc/spec.rst), the
[DDC interface](doc/interface.rst) with the ports and registers, the
[design review](doc/design_review.rst), the
[DDC integration notes](doc/integration.rst) and the [runs](runs/README.rst).
