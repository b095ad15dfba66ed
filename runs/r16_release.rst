r16  Release 1.1: the top's clock structure, branch-wise scan stitching and hold recovery
=========================================================================================

1  Run
------

The release procedure of the README ran on a clean clone of the design
commit ``61e3c15`` with an empty build folder, the layout tool at four
threads, and the lock beside the clone. ``make signoff`` rebuilt both levels
from the RTL, ran the sign-off command whole on the tile and then on the
top with ``--record``, collected the hand-off, ran the view checks, wrote
the manifest and ran the own checks. The record runs changed the top's rows
of ``runs/signoff.csv``, which the record commit ``7063cae`` holds alone.
``make release`` then ran on the same build at ``7063cae``.

One earlier start, at ``26b14ad``, was stopped during the tile's sign-off
run and is not part of the record: a sign-off run with ``--only
slack,clocks,electrical`` on the same layout in the working build (attempt
a7 below) had read the top's hold at FF on the ADC inputs at +4.5 ps, under
release 1.0.1's +4.7 ps, so the routed hold repair's margin went from 7 to
9 ps (``61e3c15``) and the procedure started again from an empty build.
The CI change that follows the record commit (``ca9d523``) touches no
stage of the build.

The RTL is frozen at ``3c0b928`` and the testbench is locked. The changes
since release 1.0.1 are the top's clock structure (``d3d760d``), the scan
stitching by clock branch with lockup latches (same commit), the routed
group balance and hold repair (same commit), the Liberty views of both
levels on sign-off's extraction with flat timing of the delivered netlists
(``26b14ad``), and the routed hold margin (``61e3c15``). The tile's
placement, tree and routing are those of release 1.0.1.

2  Verdicts
-----------

``make signoff`` at ``61e3c15``::

    commit 61e3c15d45377770accefb2ffc0c0013758f4b74
    tree clean
    signoff-tile                   909 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                   2394 s  passed SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff                         16 s  passed 
    check-stream-repeat             33 s  passed 
    check-lef-views                  1 s  passed 
    check-sdc-views                 12 s  passed 
    check-liberty-views             22 s  passed 
    handoff-manifest                 1 s  passed 
    check-floorplan-tile             3 s  passed 
    check-floorplan-top              2 s  passed 
    check-utilization-final         19 s  passed 
    check-slvt-final                11 s  passed 
    check-scan-tile-final           30 s  passed 
    check-scan-top-final           219 s  passed 
    check-reset-x                    4 s  passed 
    check-flat-timing               93 s  passed 
    check-flat-timing-delivered    106 s  passed 
    check-idle-power               401 s  passed 
    exit-bench-final               793 s  passed 
    exit-evidence                    0 s  passed 

``make signoff`` took 84 min 29 s of wall time. The manifest that it wrote
is ``handoff_manifest: PASS, 18 views, 0 failed``. The record runs wrote 14
figures of the tile, the same as release 1.0.1's, and 18 of the top, of
which six changed::

    ddc_top,cell_area_um2     3168.1    -> 3117.12
    ddc_top,hold_slack_ns     0.004698  -> 0.005363
    ddc_top,power_mw          293.559   -> 293.343
    ddc_top,setup_slack_ns    0.010444  -> 0.018528
    ddc_top,timed_endpoints   19000     -> 19136
    ddc_top,wire_length_um    407451    -> 410668

``make release`` at ``7063cae`` first found the record commit equal to
the design commit but for ``runs/signoff.csv``
(``release_commits: PASS, 0 failed``), then::

    commit 7063cae25793a4599cc0e3ca015f8cf0122bd977
    tree clean
    release-tile                   558 s  passed SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release-top                   1778 s  passed SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-manifest                 1 s  passed

``record`` passed in both release runs (16 of 16 items of the tile and 20
of 20 of the top, each figure within its bound of the committed record).
``make release`` took 38 min 58 s of wall time. Its manifest names both
commits and all four runs, each SIGNOFF PASS with signoff 1.6d, the record
bars on the record runs and the release bars on the release runs, and ends
``handoff_manifest: PASS, 18 views, 0 failed``.

3  Before and after
-------------------

Run r15 is release 1.0.1 and run r16 is release 1.1. Skew and insertion are
the project's flat timing of the final layouts on the layout tool's
extraction unless a line says otherwise, hold cells are ``make
report-hold-cells`` on the final database, and margins, port spread and
power are the sign-off command's. Every figure is at SS unless a corner is
given.

=================================================  ==========================  ==========================
Figure                                             r15 (release 1.0.1)         r16 (release 1.1)
=================================================  ==========================  ==========================
Flat skew, communicating registers in the top      68.1 ps                     17.8 ps (target 40)
Flat skew, across the boundary                     56.5 ps                     18.1 ps (target 60)
Flat skew, in a tile                               14.2 ps                     14.2 ps (target 20)
Flat skew on the delivered SPEF, top, across,      not run                     17.5, 18.1 and 13.8 ps
tile
Spread at the ``clk`` port registers, sign-off     39.9 ps                     18.0 ps (target 20); 13.3
                                                                               at TT, 9.5 at FF
Sign-off's clock skew over all the top's clock     84.0 ps                     248.6 ps, set by the scan
pins                                                                           lockup latches (section 7)
Mean insertion, top's ``clk`` registers, flat      478 ps, 290 ps at FF        439.4 ps, 269.6 ps at FF
Mean insertion, ``clk`` port registers, sign-off   479, 360, 293 ps            441.2, 333.5, 272.4 ps
(SS, TT, FF)
Mean insertion, ``axi_aclk`` port registers,       498, 367, 289 ps            450.5, 341.5, 278.5 ps
sign-off (SS, TT, FF)
Tile clock pins, flat                              295 to 325 ps               269 to 283 ps
Top's hold cells, final                            2,741                       1,105 (target 1,300)
ADC-input class                                    1,113                       637
Scan-link class                                    729                         8 (target 100)
Crossing class                                     434                         295 (target: removed at
                                                                               the cause; open)
Other paths                                        465                         165
Setup SS / hold FF, tile, sign-off                 +16.2 / +5.1 ps             +16.2 / +5.1 ps
Setup SS / hold FF, top, sign-off                  +10.4 / +4.7 ps             +18.5 / +5.4 ps
Setup SS / hold FF, flat                           +8.2 / +4.0 ps              +17.4 / +6.7 ps; +13.5 /
                                                                               +5.4 ps on the delivered
                                                                               SPEF
ADC input window, sign-off (setup SS + hold FF)    25.7 ps (+10.4, +15.3)      26.3 ps (+18.5, +7.8)
Top's own power on the workload, TT                21.3 mW                     21.1 mW
Clock share of it                                  6.07 mW (28.5%)             6.35 mW (30.1%)
Top's power with the tiles, TT                     293.6 mW                    293.3 mW
Idle-to-full-load power ratio, TT                  3.97%                       3.96% (11.7 of 295.2 mW)
Top's own placed cells, cell area (sign-off)       19,181, 3,168.1 um2         17,880, 3,117.1 um2
Static drop, VDD / VSS                             1.67% / 2.05%               1.67% / 1.79%
=================================================  ==========================  ==========================

The hold-cell counts of r15 are those of ``make report-hold-cells`` on
r15's final database, rebuilt at ``bc5ec30``, and the report of either
release gives the same table. Release 1.0.1's notes gave 2,624, which is the
count of the top built at ``0129a6b`` with the M8 sliver removed, a layout
that was reverted and never released.
The classes of r16 are the ones of that same report. The flat figures of
r15 are on the layout tool's extraction; flat timing on the delivered SPEF
was added in this release. The r15 power split comes from its sign-off
report in the same way as r16's: the top's total less the sixteen tiles'
272.2 mW.

The clock share of the top's own power rose by 0.28 mW: the ``axi_aclk``
trunk copy and the pad buffers of the group balance switch every cycle,
while the hold cells that went (1,636 fewer) sit on data paths.

The ADC input window moved toward setup, since the ADC ingress branches are
balanced 12 ps ahead of the others, and their hold cells fell from 1,113 to
637.

4  Attempts
-----------

Each attempt was judged at the tree stage, at global route and on the final
layout with ``make report-hold-cells`` and flat timing, and the later ones
also with ``signoff run --only slack,clocks`` in a folder of their own. The
figures of a1 to a6 were taken on a machine that has since been replaced;
their databases are not kept. Flat figures are on the layout tool's
extraction.

Skews are between communicating registers within the top and across the
boundary, setup is flat at SS, hold flat at FF (both the worst of all
paths), and the mean is the clock arrival at the top's ``clk`` registers.
Hold cells are counted on the final database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 9 7 7 7 23

   * - Attempt
     - Change against the one before
     - Top skew (ps)
     - Across (ps)
     - Setup (ps)
     - Hold FF (ps)
     - Mean (ps)
     - Hold cells (ADC, crossing, scan, other) and sign-off
   * - a1
     - Trunk with one tap per column for the tile pins and register groups,
       each group padded to a target arrival T; nearest-flop stitch kept
     - 36.0
     - 31.3
     - -0.01 (ADC input)
     - +3.27
     - 459.4
     - not counted; not run
   * - a2
     - Each clock gate moved to the middle of its registers before its leaf
       tree is built
     - 43.6
     - 35.2
     - +17.4
     - -0.35 (scan link)
     - 438.9
     - 2,373 (classes not kept); not run
   * - a3
     - Chains stitched by clock branch with lockup latches; routed group
       balance on extraction
     - 14.2
     - 19.2 (28.3 at FF)
     - +0.83
     - not kept
     - 472.2
     - 1,900 (crossing 440, scan 67); setup +3.2, hold +7.0, port spread
       12.4, 15.4 and 17.4 ps at SS, TT and FF; clock slew 77 ps at a
       tile-exit lockup latch, over the 60-ps limit
   * - a4
     - No hold guards at global route, its hold margin 5 ps, hold repair
       on the routed layout at FF
     - 39.7
     - not kept
     - +8.21
     - +4.90
     - not kept
     - 1,535; not run. The balance removed pads and lost their parasitics,
       so the groups were judged on wrong arrivals
   * - a5
     - Balance in two phases (pads, then drive), ADC ingress aimed 12 ps
       early, a slew guard on the drive trim
     - 16.0
     - 19.7 (35.3 at FF)
     - +9.49
     - +4.87
     - 465.5
     - 1,491 (744, 358, 9, 380); setup +12.2, hold +3.5; clock slew 92 ps at
       a tile-exit latch hung on the tile's tap
   * - a6
     - Hold repaired only on the routed layout (margin 7 ps); tile-exit
       latches on the column net
     - 14.8
     - 16.9 (15.5 at FF)
     - +15.98
     - +6.70
     - 485.9
     - 1,096 (590, 318, 7, 181); slack and clocks passed. T was 543.8 ps,
       set by tile 7's source select, a top group later than any tile
   * - a7
     - T is the latest tile (496.5 ps); later top groups are left late
     - 17.8
     - 18.1 (22.0 at FF)
     - +17.43
     - +6.70
     - 439.4
     - 980 (561, 259, 3, 157); setup +18.3, hold +4.5 at FF on an ADC
       input, under release 1.0.1's +4.7; port spread 18.0 ps; slack,
       clocks, electrical and power passed
   * - a8
     - Routed hold repair aimed at 9 ps (release 1.1)
     - 17.8
     - 18.1 (22.0 at FF)
     - +17.43
     - +6.70
     - 439.4
     - 1,105 (637, 295, 8, 165); setup +18.5, hold +5.4; the release run's
       figures are in section 3

In a7 and a8 the hold cells by stage were 97 at the tree stage (95 on the
ADC inputs, which the setup repair adds where its sizing would break hold,
and 2 others), none at global route, and 883 (a7) or 1,008 (a8) added by
the routed hold repair.

5  Clock structure
------------------

The trunk enters on the south edge and taps each column twice, once for
each tile pin, and the register groups of the top hang on branch roots of
their own: 44 clock gates, the free registers of each band and column, and
``axi_aclk``, whose tree copies ``clk``'s path to the first column with
seven ``BUFx16f`` along the spine's north edge. At the tree stage every
group is padded toward T, the latest tile's arrival through its Liberty
view on global routes (496.5 ps at SS, six rounds). On the routed layout
the groups are balanced again on extracted wires to the tiles' mean
register arrival (474.4 ps, late, SS): whole pads are taken out next to a
root or added at it, and the root's drive is trimmed under the slew limit.
Before that balance the 78 groups lay 35.4 ps early to 8.3 ps late against
their aim, the ADC ingress groups apart, and after it 12.9 ps early to
4.2 ps late (``reports/clock_trim.rpt``)::

    target 474.4 ps, the tiles' mean register arrival (SS, late)
    group                                     sinks    aim   before    after  pads
    gate_u_ingress_g_adc3_u_gate_u_icg           49  462.4    456.8    456.1     1
    gate_g_tile11_u_source_select_u_gate_u_icg   53  474.4    444.7    470.0     2
    spine_0                                    1500  474.4    470.9    474.0     2
    spine_4                                       4  474.4    450.2    475.6     4
    axi                                         101  474.4    482.7    474.3     6

Flat timing gives the insertion delay below (ps, min, mean and max, midway
between early and late arrival)::

    SS  tile clock pins             268.7    276.0    282.5  (16 pins)
    SS  tile registers              429.1    442.9    454.0  (52128 pins)
    SS  top registers, clk          422.5    439.4    449.5  (3614 pins)
    SS  top registers, axi_aclk     445.1    446.0    446.6  (101 pins)
    FF  tile clock pins             171.2    172.8    177.5  (16 pins)
    FF  tile registers              265.1    275.6    290.6  (52128 pins)
    FF  top registers, clk          260.7    269.6    277.5  (3614 pins)
    FF  top registers, axi_aclk     272.8    273.8    274.6  (101 pins)

On sign-off's extraction the mean arrival at the ``clk`` port registers is
441.2, 333.5 and 272.4 ps at SS, TT and FF and at the ``axi_aclk`` port
registers 450.5, 341.5 and 278.5 ps, so ``axi_aclk`` reaches the crossing
9.3, 8.0 and 6.1 ps after ``clk``.

The chains run inside one clock branch wherever their length allows, with
a lockup latch at each change of branch and at each tile exit: 68 latches
in 16 chains of 222 to 328 top flops, each behind its tile's four chains.
The scan shift simulation passed through every chain at both levels
(section 2).

6  Hand-off
-----------

Two streams of each final DEF gave the same bytes, and the first of them
was the file that the sign-off runs read. The tile's GDS is byte for byte
that of release 1.0.1::

    39cd896d6c5adeb37ea67fec67d10a2126818d58afe96886842732b9b4335619  build/ddc_tile/final.gds
    39cd896d6c5adeb37ea67fec67d10a2126818d58afe96886842732b9b4335619  build/stream_repeat/ddc_tile.gds
    c785eec3c3e8d0ec559960fbb451af416dd0c7e12e9640cb6e950df23865430f  build/ddc_top/final.gds
    c785eec3c3e8d0ec559960fbb451af416dd0c7e12e9640cb6e950df23865430f  build/stream_repeat/ddc_top.gds

The Liberty views of both levels were characterised on the sign-off
command's extraction, which ``make`` ran alone on each final layout, and
the hand-off found each SPEF equal to the one its level's sign-off run
timed but for the date line. The Liberty check now covers both levels
(45 figures of the tile and 57 of the top, tolerance 4 ps). The largest
differences between view and netlist were::

    ddc_tile  outputs clock-to-output max SS: netlist 357.19 ps, model 357.79 ps, difference +0.60 ps
    ddc_top   AXI4-Lite clock-to-output max SS: netlist 631.79 ps, model 632.85 ps, difference +1.05 ps

against 6.71 ps at SS on the top in run r15, when the views were made on
the layout tool's extraction.

The SDC view check passed 40 of 40; the top's rows against sign-off, in
ps::

    ddc_top func SS    setup +18.29 (sign-off +18.53, -0.24)   hold +19.32 (sign-off +21.23, -1.91)
    ddc_top func FF    setup +139.27 (+137.98, +1.29)          hold +4.45 (+5.36, -0.91)

The LEF check found both abstracts equal to their final DEFs (the tile 131
pins and 155 shapes, the top 877 pins and 1,086 shapes), and the manifest
gave ``handoff_manifest: PASS, 18 views, 0 failed``.

Flat timing ran twice on both corners and modes. On the layout tool's SPEF
it gave setup +17.43 ps (SS, inside a tile), hold +6.70 ps (FF, inside a
tile), and across the boundary +74.96 and +13.42 ps. On the delivered
netlists and SPEF it gave setup +13.48 ps (SS, ADC input), hold +5.39 ps (FF,
a source select in the top), and across the boundary +76.74 and +11.09 ps.
The skews on the delivered SPEF were 17.46 ps in the top, 18.12 ps across
the boundary and 13.80 ps in a tile (SS), and 16.31, 25.53 and 9.06 ps at
FF, each within its share.

7  Open and not checked
-----------------------

* The crossing class of hold cells is open and listed in
  ``signoff/pending``: 295 cells (best 259, attempt a7). The constraints add
  the 20 ps allowed between the ``clk`` and ``axi_aclk`` ports to the 8-ps
  hold uncertainty of every crossing path, so those paths need about 28 ps
  of hold inside the block however well the trees match (9.3 ps at SS).
  Three attempts on the trees (the ``axi_aclk`` trunk copy in a1, the
  routed balance of the ``axi`` group from a3 on, the balance to the latest
  tile in a7) moved the class between 440 and 259 cells. A hold exception
  on the fields that the handshake holds stable needs a bench assertion of
  that stability, which the locked bench does not hold, so it was not
  tried.
* The sign-off command's ``clock_skew_ns`` of the top is 248.6 ps (84.0 ps
  in r15), taken over every clock pin, scan lockup latches included. The
  tile-exit latches take the column net ahead of the tile tap (239 ps at
  SS), as the specification's stitching rule sets, and the latest latches,
  on late branches, reach 488 ps. Over the registers alone the spread is
  423 to 451 ps. The figure has no bar.
* The ADC inputs' hold at FF fell from +15.3 to +7.8 ps, since their
  branches are balanced 12 ps early and they carry fewer hold cells; their
  setup rose from +10.4 to +18.5 ps.
* Sign-off read the top's hold at FF 2.5 ps below the layout tool's
  extraction on the ADC inputs in a7, and a source-select path in r16 at
  +5.4 ps where the routed repair had aimed at 9 ps on its own extraction.
  The margin covers that difference; it is not derived from a model of it.
* CI now routes the tile and places the top on the routed tile's views
  (``scripts/checks.mk``), which adds about five minutes. On the placed
  tile's views the top's placement filled its own regions to 71%, over the
  floorplan check's 68%; on the release's views it fills 67.7%. The
  placement's second setup repair sizes every cell once any end fails, so
  the utilization of the top's own regions stays near the check's upper
  bound.
* DRC ran on the windows that the sign-off command draws (36 of the tile's
  70 and 282 of the top's 1,408), and LVS traced metal to the cell pins
  without extracting devices. Flat timing runs at SS and FF only, not TT.

Pictures: `the top after routing <r16_top_final.png>`_ and `the top's clock
nets over its floorplan <r16_top_clock.png>`_, both from the release build.
