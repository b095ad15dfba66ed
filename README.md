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

## Release 1.0.1

Release 1.0.1 is the design of commit `bc5ec30`, recorded in commit
`4a88253`, which is empty because the record runs wrote the committed
`runs/signoff.csv` again. Run r15 followed the release procedure below on a
clean clone with an empty build folder: `make signoff` rebuilt both levels
from the RTL and ran the sign-off command whole on each with `--record`
(96 minutes), and `make release` then ran it on both with the release bars
on the same build (45 minutes). The RTL is frozen at commit `3c0b928`, the
HB3 rebuild, and no RTL, constraint or layout script changed since release
1.0.

Both levels are **signed off**: SIGNOFF PASS on the tile and on the top in
the recorded runs at `bc5ec30` and again with the release bars at
`4a88253`, with nothing open. Every own check and every view check passed on
the same layouts, the hand-off manifest marks every view as a file that a
sign-off run or a view check read, and `signoff/pending` holds no row. The
tag `v1.0.1` is on the record commit, and the commits after it change
documents and run records only. The run is recorded in
[runs/r15_release.rst](runs/r15_release.rst).

Changes since release 1.0 (design commit `b834c36`), each for a fault that
the transceiver's intake would have found in the 1.0 hand-off:

| Change | Reason |
|---|---|
| The GDS stream follows content like the stages, and writes no time into the library header | A fresh clone streamed both GDS files again, and two streams of one DEF never gave the same bytes, so the 1.0 manifest marked both GDS views as differing from what sign-off read |
| One release procedure, run by `make signoff` and `make release` at one design commit | 1.0 was signed off at two commits after partial reruns, and its manifest named no sign-off commit |
| The delivered SPEF is the sign-off run's own extraction | The layout tool's SPEF timed the top up to 4.0 ps away from what was signed off (run r14) |
| Checks read the LEF, SDC and Liberty views, the netlists and the SPEF | No check read the plain SDC views or the top's LEF and Liberty |
| The manifest fails on a view that differs from what a run or check read, or that nothing read | The 1.0 manifest only noted such views |
| The `axi`, `resets` and `meeting` runs of the top bench run on the final netlists of both levels | They had run only on the RTL and the top's netlists with RTL tiles |

## Release procedure

A release is made on a clean clone of one design commit, with an empty
`build/`:

1. `make signoff` rebuilds both levels, runs the sign-off command whole on the
   tile and on the top with `--record`, collects the hand-off, runs the view
   checks and the own checks, and writes `build/signoff/summary.txt`, which
   starts with the design commit and the state of the tree.
2. A commit that holds only the new `runs/signoff.csv` is made on top of it.
   This is the record commit. Where the record runs wrote the committed
   figures again, it is an empty commit (`git commit --allow-empty`).
3. `make release` on the same build first checks that the record commit
   differs from the design commit in nothing but `runs/signoff.csv` and that
   the tree is clean, and stops otherwise. It then runs the sign-off command
   with `--release` on both levels into `build/signoff/release` and writes
   `build/handoff/MANIFEST`, naming both commits, each level's record and
   release runs with their verdicts, and the view checks. It fails if any of
   them failed or if any view differs from the files that they read.

Documents and run records that report the release are committed after the
record commit.

## Targets and results

Figures come from run r15, the run of release 1.0.1 at design commit
`bc5ec30`, which gave every figure of the sign-off reports and of flat
timing of run r14 again.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile, extracted, SS/TT/FF | 904.22 ps | setup +16.2 ps at SS, hold +5.1 ps at FF, sign-off | r15 |
| Core clock, top, extracted, SS/TT/FF | 904.22 ps | setup +10.4 ps at SS (ADC input), hold +4.7 ps at FF (scan link in the top), sign-off | r15 |
| Flat timing across the hierarchy, SS/FF, func/shift | no negative slack | setup +8.2 ps (SS, ADC input), hold +4.0 ps (FF, top scan link), across the boundary +150.4 / +6.9 ps, from the layout tool's extraction | r15 |
| Outputs per 1,000 cycles, tile and top | at least 500 | 500 | r15, bench `workload` runs |
| ADC pin to JESD pin less group delay | at most 24 cycles | 19, equal in every tile, on the RTL and on the final netlists of both levels | r15, top bench `latency` |
| Run latency, pin to frozen or resumed | at most 4 cycles | 4, equal in every tile | r15, top bench `stops` |
| Sync latency, pin to phase load | at most 4 cycles | 4, equal in every tile | r15, top bench `latency` |
| Mismatched words after a synchronized hop | 0 | 0 | r15, top bench `workload`, `hop`, `hop_runlow`, `pause` |
| Tile die area (goal of the lock) | at most 7,200 um2 | 6,332.7 um2 (68.58 x 92.34 um) | r15 |
| Top die area (goal of the lock) | at most 150,000 um2 | 134,185 um2 (634.7 x 211.4 um) | r15 |
| Tile cells (estimate 29,000) | cap 58,000 | 21,487 synthesized, 22,352 placed | r15 |
| Top's own cells (estimate 14,000) | cap 28,000 | 11,644 synthesized, 19,181 placed | r15 |
| Number of tiles | 12 to 16 | 16 (about 377,000 placed cells in all) | r03, r15 |
| Tile utilization at the start | 52% | 51.8% floorplan, 54.3% final | r15 |
| Tile aspect | at most 1.5 | 1.35 | r15 |
| Top outline | about 3:1 | 634.7 x 211.4 um (3.0:1), 8 um channels, 12 um spine | r15 |
| SLVT share at each level | at most 28% | tile 26.8% placed, 25.6% final; top 4.0% placed, 4.2% final | r15 |
| Coverage, tile and top | 90% of lines and branches | 100% and 100% at both levels | r15 |
| Mutants caught, tile and top | 26 of 30 and 14 of 20 | tile 29 and 20, top 30 and 20 | r15 |
| Static IR drop, tile's share | 0.5% | 0.19% | r15 |
| Static IR drop, top's share, 60-um bumps | 2.5% | 1.67% VDD, 2.05% VSS | r13, r15 |
| Clock skew across the hierarchy | 100 ps | flat: 68.1 ps in the top, 56.5 ps across the boundary, 14.2 ps in a tile (SS); sign-off: 84.0 ps over the top's registers, 18.4 ps in the tile | r15 |
| Power on the workload, TT | none | tile 17.0 mW, top 293.6 mW, 272.2 mW of it in the tiles | r15 |
| Idle to full-load power ratio | at most 15% | 3.97% with run dropped after the workload filled every pipeline (11.7 mW), 3.71% with run low from power-up (10.9 mW), against 295.4 mW at full load, TT | r15 |
| DRC beyond the stock rules, routing, LVS | none | 0, 0, clean at both levels | r15 |
| Hand-off views read by a sign-off run or a view check | every view | 18 of 18, each the file that was read; two streams of each final DEF give the same bytes | r15 |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, recorded and with the release bars | r15 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, recorded and with the release bars | r15 |

## Closed and open

Closed: the specification and reference model, the full RTL of both
levels with HB3 as a two-branch polyphase decimator, the self-checking
benches (every run passes, mutants pass at both levels), constraints for
`func` and `shift`, the flow from synthesis to GDS at both levels
(floorplan, scan, power grid, placement, clock trees with `clk` entering on
the south edge, routing, the routed ECO judged one corner per session, fill
and a stream that gives the same bytes for the same DEF), the hand-off
views of both levels with checks that read every view and a manifest that
fails on any view that differs from what was read, the release procedure
and its run from a clean clone with the record in `runs/signoff.csv`, the
own checks named above, and the records of the three exit criteria in run
r15.

Open: nothing of the sign-off or the hand-off. The weaknesses below stay
listed.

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
- The Liberty views are characterised on the layout tool's extraction,
  while the delivered SPEF is sign-off's, with via resistances. On the
  delivered SPEF the top's port groups time up to 6.7 ps away from its
  Liberty view at SS (run r15), within the view check's 10-ps tolerance.
  Flat timing also still reads the layout tool's SPEF.
- The SDC view check accepts a worst setup slack up to 30 ps below
  sign-off's, because the layout tool's timer reads output delays against a
  reference pin and some coupled nets more pessimistically than sign-off's
  timer. A setup budget that is too large by less than that is not seen.
- The layout tool's abstract writer keeps a DEF's absolute coordinates when
  the die does not start at the origin. Both levels start at the origin, and
  the LEF view check would fail such an abstract.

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
| `make` (`make views`) | both levels to GDS with their LEF, Liberty and SDC views |
| `make signoff` | the rebuild, the sign-off command whole on the tile and the top with `--record`, the hand-off in `build/handoff/`, the view checks, the manifest, and every own check with the bench evidence of the final netlists; verdicts in `build/signoff/summary.txt` |
| `make release` | on the record commit, the check of the two commits, the sign-off command with `--release` on both levels (reports in `build/signoff/release`), and the manifest again |
| `make check-stream-repeat` | a second stream of each final DEF, which must give the delivered GDS's bytes |
| `make check-lef-views`, `make check-sdc-views`, `make check-liberty-views` | the delivered LEF, SDC and Liberty views against the final DEF, the netlists with their SPEF and the sign-off figures (integration notes, section 3.1) |
| `make tile-place`, `make top-place` | a level through placement (`build/<level>/place.def`) |
| `make tile-final`, `make top-final` | a level through clock tree, routing, ECO and fill to its final DEF, GDS, netlist and SPEF |
| `make tile-views`, `make top-views` | a level's LEF and SS, TT and FF Liberty, one session a corner |
| `make check-scan-tile`, `make check-scan-top` | scan shift simulation through every chain of a placed level |
| `make check-reset-x` | four-state simulation of the top's RTL through reset with run low |
| `make check-flat-timing` | flat timing of the routed top and tiles at SS and FF, both modes, with skew and insertion delay |
| `make check-idle-power` | standard-cell power of the routed top with run low against the workload |
| `make tile-equivalence` | the proof of the placed tile against the RTL |
| `make report-hold-cells` | a level's hold cells at the tree stage, global route and final, by the class of path they serve |
| `make exit-bench-final`, `make exit-evidence` | nine runs of the top bench (latency, stops, replays, hops, registers, resets, meeting) on the final netlists of both levels, and the record of their lines |
| `python3 model/gen_vectors.py` | the benches' vectors in `tests/cases/` |

`build/` is a plain folder, or a link to a cache folder, and is never
committed. `make signoff` writes `runs/signoff.csv` through `--record`; the
committed file comes from run r15.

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
