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

![Top partition after routing, run r14](runs/r14_top_final.png)

## Release 1.0

Release 1.0 is the design of commit `b834c36`, named here because the
landing may not keep tags. Run r14 rebuilt both levels from the RTL on a
clean clone, ran the sign-off command whole on each with `--record`, and
then ran it again on both with the release bars (`--release`). The RTL is
frozen at commit `3c0b928`, the HB3 rebuild; from there on an RTL change
needs a reason from a report, a review finding or a failing test, written
in its commit.

Both levels are **signed off**: SIGNOFF PASS on the tile and on the top in
the recorded runs of `make signoff` (run r14), and again with the release
bars (`make release-tile`, `make release-top`), with nothing open. Every own
check passed on the same layouts, and `signoff/pending` holds no row. The
three exit criteria are recorded in [runs/r14_release.rst](runs/r14_release.rst).

## Targets and results

Figures come from run r14 unless a row names another run. The tile's
figures come from its runs on the clean clone at commit `37ef171`, and the
top's from the same clone at commit `b834c36`. Only the release make
target and the routed ECO's joint of cut supply stripes separate the two
commits' flows, and the tile's ECO gave the same database, so the tile was
not rebuilt (see the record). The commits after `b834c36` change documents,
run records and `runs/signoff.csv` only.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile, extracted, SS/TT/FF | 904.22 ps | setup +16.2 ps at SS, hold +5.1 ps at FF, sign-off | r14 |
| Core clock, top, extracted, SS/TT/FF | 904.22 ps | setup +10.4 ps at SS (ADC input), hold +4.7 ps at FF (scan link in the top), sign-off | r14 |
| Flat timing across the hierarchy, SS/FF, func/shift | no negative slack | setup +8.2 ps (SS, ADC input), hold +4.0 ps (FF, top scan link), across the boundary +150.4 / +6.9 ps, from the layout tool's extraction | r14 |
| Outputs per 1,000 cycles, tile and top | at least 500 | 500 | r14, bench `workload` runs |
| ADC pin to JESD pin less group delay | at most 24 cycles | 19, equal in every tile, on the RTL and on the final netlists of both levels | r14, top bench `latency` |
| Run latency, pin to frozen or resumed | at most 4 cycles | 4, equal in every tile | r14, top bench `stops` |
| Sync latency, pin to phase load | at most 4 cycles | 4, equal in every tile | r14, top bench `latency` |
| Mismatched words after a synchronized hop | 0 | 0 | r14, top bench `workload`, `hop`, `hop_runlow`, `pause` |
| Tile die area (goal of the lock) | at most 7,200 um2 | 6,332.7 um2 (68.58 x 92.34 um) | r14 |
| Top die area (goal of the lock) | at most 150,000 um2 | 134,185 um2 (634.7 x 211.4 um) | r14 |
| Tile cells (estimate 29,000) | cap 58,000 | 21,487 synthesized, 22,352 placed | r14 |
| Top's own cells (estimate 14,000) | cap 28,000 | 11,644 synthesized, 19,181 placed | r14 |
| Number of tiles | 12 to 16 | 16 (about 377,000 placed cells in all) | r03, r14 |
| Tile utilization at the start | 52% | 51.8% floorplan, 54.3% final | r14 |
| Tile aspect | at most 1.5 | 1.35 | r14 |
| Top outline | about 3:1 | 634.7 x 211.4 um (3.0:1), 8 um channels, 12 um spine | r14 |
| SLVT share at each level | at most 28% | tile 26.8% placed, 25.6% final; top 4.0% placed, 4.2% final | r14 |
| Coverage, tile and top | 90% of lines and branches | 100% and 100% at both levels | r14 |
| Mutants caught, tile and top | 26 of 30 and 14 of 20 | tile 29 and 20, top 30 and 20 | r14 |
| Static IR drop, tile's share | 0.5% | 0.19% | r14 |
| Static IR drop, top's share, 60-um bumps | 2.5% | 1.67% VDD, 2.05% VSS | r13, r14 |
| Clock skew across the hierarchy | 100 ps | flat: 68.1 ps in the top, 56.5 ps across the boundary, 14.2 ps in a tile (SS); sign-off: 84.0 ps over the top's registers, 18.4 ps in the tile | r14 |
| Power on the workload, TT | none | tile 17.0 mW, top 293.6 mW, 272.2 mW of it in the tiles | r14 |
| Idle to full-load power ratio | at most 15% | 3.97% with run dropped after the workload filled every pipeline (11.7 mW), 3.71% with run low from power-up (10.9 mW), against 295.4 mW at full load, TT | r14 |
| DRC beyond the stock rules, routing, LVS | none | 0, 0, clean at both levels | r14 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, recorded and with the release bars | r14 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, recorded and with the release bars | r14 |

## Closed and open

Closed: the specification and reference model, the full RTL of both
levels with HB3 as a two-branch polyphase decimator, the self-checking
benches (every run passes, mutants pass at both levels), constraints for
`func` and `shift`, the flow from synthesis to GDS at both levels
(floorplan, scan, power grid, placement, clock trees with `clk` entering on
the south edge, routing, the routed ECO judged one corner per session, fill
and stream), the hand-off views of both levels with their manifest, the
sign-off of both levels from a clean checkout with the record in
`runs/signoff.csv`, the own checks named above, and the records of the
three exit criteria in run r14.

Open: nothing of the sign-off. The hand-off collected after the release
runs streamed both GDS files again, because the stream rule follows file
dates and the clone was new, so their bytes differ from the files that the
sign-off runs read (the manifest marks them); the stream rule is the next
work. The weaknesses below stay listed.

Known weaknesses, listed until they are answered:

- The tile's one surviving mutant, the mixer's saturation constant, is
  unreachable by any legal input, because the mixer's rounded product never
  exceeds 32,752 in magnitude. The top's bench catches all 30 and 20 of its
  draw.
- The AXI-clock registers share scan chain 0 behind a lockup latch, because
  every `scan_in` port enters a tile.
- After a two-cycle core reset whose first edge falls on an `axi_aclk` edge,
  an access in the first cycle after the reset is answered with SLVERR (the
  interface, section 5.4).
- The ADC inputs' window widened from 3.1 to 25.7 ps (setup +10.4 ps at SS,
  hold +15.3 ps at FF, runs r10 and r14), but their setup at SS stays the
  top's tightest path (+8.2 ps in flat timing), because their hold cells
  come in steps of about 30 ps at SS.
- The top still holds 2,624 hold cells (r10: 3,930), mostly on the ADC
  inputs (1,025), on scan links between two clock branches (714 on scan
  links in all) and on the AXI crossing (413). Stitching the chains by
  clock branch and a proven hold exception on the crossing's command fields
  were not tried.
- The spread of the clock arrival at the top's `clk` port registers is
  39.9 ps at SS against the sign-off bound of 45.2 ps (5% of the period),
  set by the JESD egress registers of the north strip (run r14).
- The routed ECO only takes hold cells out. A hold miss that appears after
  extraction has no routed repair; the global-route repair aims 12 ps
  beyond the constraints at the top for that reason.
- The specification's skew shares were derived again from the layout
  (20 ps tile, 70 ps top tree, 10 ps mismatch), because the top's tree does
  not meet the first split of 40 and 20 ps.
- Sign-off's IR solver loads each tile's current at one node on each of its
  M5 supply straps, on the tile's middle row, so the top's figure is
  pessimistic at the tiles and depends on the bump rows' distance from
  those rows (runs r09, r13). The 60-um bump pitch is the condition; 62 um
  passed on the r10 layout and 64 um failed.
- The north strip's VSS stripe is a clipped 0.1-um sliver that the routed
  ECO joins where the grid generator cut it (run r14); the grid's pattern
  itself was not changed.
- The power-up idle case still starts the datapath from unknown state; the
  ratio that is judged is the larger of it and the filled run-low case.
- DRC runs on the windows that the sign-off command draws, and LVS traces
  metal to the cell pins without extracting devices.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model's tests, both benches through the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the tile's flow through
placement with its equivalence proof, the top's placement on views of the
placed tile, the early sign-off of both levels, the floorplan, utilization
and SLVT checks, the tile's scan shift simulation and the four-state reset
check, and the own checks' runs on bad inputs. It ends with a line
`N passed, M failed`.

| Target | What it builds or checks |
|---|---|
| `make` (`make handoff`) | both levels to GDS, and their hand-off views in `build/handoff/` |
| `make signoff` | the rebuild, the sign-off command whole on the tile and the top with `--record`, and every own check with the bench evidence of the final netlists; verdicts in `build/signoff/summary.txt` |
| `make release` | the sign-off command with `--release` on both levels (reports in `build/signoff/release`), on the commit that holds the record, then the hand-off with its manifest |
| `make tile-place`, `make top-place` | a level through placement (`build/<level>/place.def`) |
| `make tile-final`, `make top-final` | a level through clock tree, routing, ECO and fill to its final DEF, GDS, netlist and SPEF |
| `make tile-views`, `make top-views` | a level's LEF and SS, TT and FF Liberty, one session a corner |
| `make check-scan-tile`, `make check-scan-top` | scan shift simulation through every chain of a placed level |
| `make check-reset-x` | four-state simulation of the top's RTL through reset with run low |
| `make check-flat-timing` | flat timing of the routed top and tiles at SS and FF, both modes, with skew and insertion delay |
| `make check-idle-power` | standard-cell power of the routed top with run low against the workload |
| `make tile-equivalence` | the proof of the placed tile against the RTL |
| `make report-hold-cells` | a level's hold cells at the tree stage, global route and final, by the class of path they serve |
| `make exit-bench-final`, `make exit-evidence` | the top bench's latency, stop and hop runs on the final netlists of both levels, and the record of their lines |
| `python3 model/gen_vectors.py` | the benches' vectors in `tests/cases/` |

`build/` is a plain folder, or a link to a cache folder, and is never
committed. `make signoff` writes `runs/signoff.csv` through `--record`; the
committed file comes from run r14.

Required tools: the sign-off command `signoff` (the project's sign-off, its
configurations in `signoff/`), the synthesis, layout, simulation and
equivalence tools named with their versions in [tools/](tools/README.rst),
OpenROAD for the layout pictures, KLayout for the GDS stream, Python 3 with
NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: arithmetic, pipeline, control, floorplan, clocking, power, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, responses and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | conditions on the transceiver and the hand-off |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
