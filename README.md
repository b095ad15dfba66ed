# Cheadlebrook DDC

The wideband digital down-converter of a multi-band 4T4R base-station
receiver, implemented in ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C). Four 12-bit
ADCs deliver four samples per clock (4.42368 GS/s). Sixteen identical DDC
tiles each select one ADC, mix one band to baseband with a four-phase NCO,
decimate by eight through three half-band filters and deliver one complex
sample every two clocks (552.96 MS/s) as a 32-bit word for the JESD204C
transport layer. A top partition holds the ADC ingress and spine broadcast,
the per-tile source selects, an AXI4-Lite register file with its
configuration bus, the run and sync control tree and the JESD egress.

![Top partition after routing, run r07](runs/r07_top_final.png)

The design is **not signed off**. The tile is routed to GDS and its whole
sign-off run gives SIGNOFF PASS (run r08). The top is routed to a merged GDS
with its spine clock trunk, and its first whole sign-off run (run r07) met
setup and hold at every corner but failed the static IR drop of its power
grid and two DRC rules in the grid's via stacks, which stand in
`signoff/pending` with the top's record row.

## Targets and results

Figures come from the runs in [runs/](runs/README.rst), named in each row:
placement of the tile at commit `80783ec` (r01), its routed sign-off at
`00a4e42` (r06), the top's placement at `98229a8` (r02b), each built in a
clean clone, and the top's routed sign-off (r07), built in the working tree
of commit `d689be1` with the changes committed in `1aaf840`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, tile, extracted, SS/TT/FF | 904.22 ps | setup +16.7 ps, hold +7.2 ps worst, sign-off | r06 |
| Core clock, top, extracted, SS/TT/FF | 904.22 ps | setup +33.0 ps at SS, hold +0.8 ps at FF, sign-off | r07 |
| Outputs per 1,000 cycles, tile and top | at least 500 | 500 | bench `workload` runs |
| ADC pin to JESD pin less group delay | at most 24 cycles | 19, equal in every tile | top bench `latency` |
| Run latency, pin to frozen or resumed | at most 4 cycles | 4, equal in every tile | top bench `stops` |
| Sync latency, pin to phase load | at most 4 cycles | 4, equal in every tile | top bench `latency` |
| Mismatched words after a synchronized hop | 0 | 0 | top bench `workload`, `hop`, `hop_runlow`, `pause` |
| Tile cells (estimate 29,000) | cap 58,000 | 23,597 synthesized, 23,925 placed | r01 |
| Top's own cells (estimate 14,000) | cap 28,000 | 11,650 synthesized, 14,812 placed | r02b |
| Number of tiles | 12 to 16 | 16 | r03 |
| Tile utilization at the start | 52% | 52% floorplan, 53% placed | r01 |
| Tile aspect | at most 1.5 | 1.35 (72.90 x 98.28 um) | r01 |
| Top outline | about 3:1 | 669.3 x 223.3 um (3.0:1), 8 um channels, 12 um spine | r02b |
| SLVT share at each level | at most 28% | tile 19.2%, top 3.8% placed | r01, r02b |
| Top's own cells in their regions | 58% at the start | 57.9, 54.0, 52.4, 44.0% (west, spine, ADC, north) | r02b |
| Coverage, tile and top | 90% of lines and branches | 100% and 100% at both levels | tile r08; top a coverage run of the bench of `7208976` |
| Mutants caught, tile and top | 26 of 30 and 14 of 20 | tile 29 and 20, top 30 and 20 | CI rehearsal at `b4ccd62` |
| Static IR drop, tile's share | 0.5% | 0.22% | r06 |
| Static IR drop, top's share | 2.5% | 39.2% VDD, 21.7% VSS (open: feed points and mesh) | r07 |
| Clock skew, tile and across the hierarchy | 100 ps | 10.7 ps in the tile, 81 ps at SS across both levels | r06, r07 |
| Tile power on the workload | none | 22.6 mW | r06 |
| Idle to full-load power ratio | at most 15% | not run yet | |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | r08 |
| Sign-off, top | SIGNOFF PASS | FAIL: ir, drc (grid via stacks), record | r07 |

## Closed and open

Closed: the specification and reference model, the full RTL of both
levels, the self-checking benches (every run passes, mutants pass at both
levels), constraints for `func` and `shift`, the flow from synthesis through
placement at both levels with scan flops, the floorplan of the architecture
and the power grid, the tile's clock tree, routing, GDS and views, the tile's
whole sign-off run, the scan shift simulation (tile and top) and the
four-state reset check.

Open: the top's power grid (static IR drop far over its share with one
feed point per rail every 162 by 150 um, and the M6 and V7 rules in the
via stacks from M5 to M8), a whole top run with `--record`, the hand-off
views of the top, flat timing across the hierarchy, the idle-to-full-load
power ratio, the integration notes' insertion-delay range from the routed
top, and a `make signoff` that rebuilds both levels from a clean checkout and
runs every check. The top's layout of run r07 was built in the working
tree; a rebuild from the committed files starts again from its floorplan
and has not been signed off.

RTL freeze: the RTL is frozen at commit `413eb26`, its last change. From
there on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit.

Known weaknesses, listed until they are answered:

- The tile's one surviving mutant, the mixer's saturation constant, is
  unreachable by any legal input, because the mixer's rounded product never
  exceeds 32,752 in magnitude. The top's bench catches all 30 and 20 of its
  draw (commit `8e8a294`).
- The AXI-clock registers share scan chain 0 behind a lockup latch, because
  every `scan_in` port enters a tile.
- After a two-cycle core reset whose first edge falls on an `axi_aclk` edge,
  an access in the first cycle after the reset is answered with SLVERR (the
  interface, section 5.4).
- The tile meets setup by 16.7 ps at SS after extraction, on HB1's lane sum
  and the configuration inputs; hold at FF has 7.2 ps.
- The top's hold at FF has 0.8 ps, on the ADC inputs, whose repair relies on
  a 20 ps input guard at global route (run r07).

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model's tests, both benches through the sign-off command's
`lock`, `design`, `bench` and `mutants` checks, the tile's flow through
placement with its equivalence proof, the top's placement on views of the
placed tile, the early sign-off of both levels, the floorplan, utilization
and SLVT checks, the tile's scan shift simulation and the four-state reset
check, and the own checks' runs on bad inputs. It ends with a line
`N passed, M failed`.

| Target | What it builds |
|---|---|
| `make tile-place`, `make top-place` | a level through placement (`build/<level>/place.def`) |
| `make tile-cts`, `make tile-route` | the tile's clock tree and its routed database |
| `make tile-final` | the tile's final DEF, GDS, netlist and SPEF (`build/ddc_tile/final.*`) |
| `make tile-views` | the tile's LEF and SS, TT and FF Liberty for the top, from the final tile |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock trunk, routing, and final DEF and merged GDS |
| `make check-scan-tile`, `make check-scan-top` | scan shift simulation through every chain of a placed level |
| `make check-reset-x` | four-state simulation of the top's RTL through reset with run low |
| `make tile-equivalence` | the proof of the placed tile against the RTL |
| `python3 model/gen_vectors.py` | the benches' vectors in `tests/cases/` |

`build/` is a plain folder, or a link to a cache folder, and is never
committed.

Required tools: the sign-off command `signoff` (the project's sign-off, its
configurations in `signoff/`), the synthesis, layout, simulation and
equivalence tools named with their versions in [tools/](tools/README.rst),
OpenROAD for the layout pictures, Python 3 with NumPy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: arithmetic, pipeline, control, floorplan, clocking, power, verification |
| [doc/interface.rst](doc/interface.rst) | ports, registers, responses and ordering rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | conditions on the transceiver and the hand-off |
| [runs/README.rst](runs/README.rst) | table of runs and their records |
