r11  HB3 as a two-branch polyphase decimator
============================================

1  Run
------

HB3 computed z for every word at the input rate, through a 35-register
transposed chain in which every second register was a plain delay at a zero
tap, and the words of the other parity were never delivered (design review,
finding L1). The change was reviewed first (design review, section 3) and
then written: a hold register takes the delivered word's y2 at even
datapath edges, and an 18-register chain steps at odd edges, each behind its
own clock gate per rail, enabled by ``run`` and the output phase. The centre
product of the other branch joins the chain nine steps before the
accumulator. Delivered words keep their timing, so the tile's ports, the
latency and the reference model's outputs are unchanged.

The run is the working tree that became commit ``3c0b928``, built in a
folder of its own at four threads: synthesis, the tile's flow to its final
layout, and the sign-off command with ``--only`` on the tile
(``design,bench,coverage,mutants``, ``power``, and
``corners,parasitics,slack,clocks,exceptions``) and on the top
(``design,bench,coverage,mutants``). The "before" column was measured the
same way on a clone of the commit before the change, which reproduced run
r10's figures.

2  Results
----------

===========================================  =====================  =====================
Figure                                       Before (``fe7f4b7``)   After (``3c0b928``)
===========================================  =====================  =====================
Tile cells after synthesis                   23,597                 21,487
Registers in the tile                        4,276                  3,258
Flops in each HB3 instance                   1,067                  558
Clock gates in the tile                      7                      11
Cells placed / final                         23,920 / 24,718        21,865 / 22,515
Cell area as the floorplan counts it         3,617.1 um2            3,193.5 um2
Core at 52%                                  71.82 x 97.20 um       67.50 x 91.26 um
Die                                          72.90 x 98.28 um       68.58 x 92.34 um
Die area                                     7,164.6 um2            6,332.7 um2
Workload power, TT                           22.53 mW               17.07 mW
Clock / sequential / combinational power     2.36 / 10.46 / 9.71    1.61 / 6.99 / 8.47
SLVT share, final                            20.9%                  25.2% (cap 28%)
Tile setup at SS / hold at FF, sign-off      +17.5 / +6.9 ps        +14.8 / +4.4 ps
===========================================  =====================  =====================

The aspect stays 1.35 and the die is under the 7,200-um2 goal. The worst
HB3 endpoint has +33.6 ps of setup at SS, and the centre register, the one
chain register with three operands (finding H3), +39.6 ps. The tile's worst
paths are port paths outside HB3.

3  Tests
--------

=======================================================  ==========================================
Run                                                      Result
=======================================================  ==========================================
Tile bench, sign-off ``design,bench,coverage,mutants``   6 of 6 runs pass, lines 252 of 252,
                                                         branches 148 of 148, mutants 29 of 30
                                                         and 20 of 20 (the known mixer constant)
Top bench, sign-off ``design,bench,coverage,mutants``    10 of 10 runs pass, lines 493 of 493,
                                                         branches 225 of 225, mutants 30 of 30
                                                         and 20 of 20; ADC latency 19, sync 4,
                                                         run 4, hop mismatches 0
Tile placement and its equivalence proof                 equivalent, placed WNS +38.3 ps
Scan shift, four-state reset, floorplan, early sign-off  pass
=======================================================  ==========================================

A copy of the RTL with the two HB3 gate enables swapped fails the tile's
tone run from cycle 72, so the benches see a wrong phase assignment. The
whole sign-off of the new tile, flat timing and the idle power ratio were
not run here; the release run covers them.
