r17  Release 1.2: the channel stop as a functional ECO on release 1.1's routed top
==================================================================================

1  Run
------

The release procedure of the README ran on a clean clone of the design
commit ``4d4fba6`` with an empty build folder, the layout tool at eight
threads, and the lock beside the clone. ``make signoff`` rebuilt both
levels of release 1.1 from the RTL, applied the ECO to release 1.1's routed
top, ran the sign-off command whole on the tile and then on the ECO'd top
(``ddc_top-eco``) with ``--record``, collected the hand-off from the ECO's
folder, ran the view checks, wrote the manifest and ran the own checks. The
record runs added the rows of ``ddc_top-eco`` to ``runs/signoff.csv``,
which the record commit ``7cb265e`` holds alone. ``make release`` then ran on
the same build at ``7cb265e``.

The frozen RTL (``3c0b928``), the release's scripts and the locked
testbench are unchanged; ``make`` still builds release 1.1's databases, and
the rebuilt release 1.1 top read the same slacks as run r16 at sign-off
(section 4). The ECO's sources are ``eco/rtl.patch``, ``eco/tb.patch`` and
``eco/design.json``, the ECO stage (``flow/eco_patch.py``,
``flow/eco_function.tcl``, ``flow/ddc_top_eco.mk``) and the sign-off
variant ``signoff/ddc_top_eco.toml`` with its generated exception list
``signoff/ddc_top_eco_frozen.toml``. The method is that of the DDC
specification, section 9.1.

2  Verdicts
-----------

``make signoff`` at ``4d4fba6``::

    commit 4d4fba628403d2fa50a05177610327eb3e3b061b
    tree clean
    signoff-tile                   949 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top-eco               2739 s  passed SIGNOFF PASS ddc_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    handoff                         23 s  passed
    check-stream-repeat             42 s  passed
    check-lef-views                  2 s  passed
    check-sdc-views                 15 s  passed
    check-liberty-views             23 s  passed
    handoff-manifest                 1 s  passed
    check-floorplan-tile             4 s  passed
    check-floorplan-top              5 s  passed
    check-utilization-final         18 s  passed
    check-slvt-final                14 s  passed
    check-scan-tile-final           20 s  passed
    check-scan-top-final           181 s  passed
    check-reset-x                    5 s  passed
    check-flat-timing              101 s  passed
    check-flat-timing-delivered     98 s  passed
    check-idle-power               648 s  passed
    check-eco-frozen                 0 s  passed
    exit-bench-final              1777 s  passed
    exit-evidence                    1 s  passed

``make signoff`` took 111 min 7 s of wall time. The manifest that it wrote
is ``handoff_manifest: PASS, 18 views, 0 failed``; the top's views are
those of the ECO's folder (``ddc_top built in build/ddc_top_eco``), and the
stream repeat gave the same bytes for both final DEFs::

    39cd896d6c5adeb37ea67fec67d10a2126818d58afe96886842732b9b4335619  build/ddc_tile/final.gds
    8fcb3184d1d09a23a9881f0e75e84c3334ff19da3704836a869b351a99e34dfd  build/ddc_top_eco/final.gds
    8fcb3184d1d09a23a9881f0e75e84c3334ff19da3704836a869b351a99e34dfd  build/stream_repeat/ddc_top_eco.gds

The view checks passed: LEF (the top 877 pins and 1,086 shapes equal to
the ECO's final DEF), SDC (40 of 40; the top's FF hold +4.73 ps against
sign-off's +4.71 ps), Liberty (45 figures of the tile and 57 of the top,
largest difference 1.11 ps on the top's AXI4-Lite group at SS). Flat
timing passed 40 of 40 on either extraction, and ``exit-bench-final`` ran the twelve runs of the release 1.2
bench on the ECO's final netlists of both levels, all BENCH PASS (the
``stop`` run 934 s).

``signoff-top-eco`` includes the ECO's own build: release 1.1's top from
the RTL through its final database, then the ECO stage, its extraction and
views. The record runs wrote the tile's 14 figures unchanged and 18 new
figures of ``ddc_top-eco``; those that differ from release 1.1's
``ddc_top`` rows are::

    ddc_top -> ddc_top-eco
    cell_area_um2     3117.12   -> 3213.87
    hold_slack_ns     0.005363  -> 0.004707
    power_mw          293.343   -> 293.676
    setup_slack_ns    0.018528  -> 0.01597
    synth_cells       11644     -> 12117
    timed_endpoints   19136     -> 19576
    wire_length_um    410668    -> 431489

The ``frozen`` check of the ECO's sign-off::

    PASS  frozen       9 of 9 items passed, 248 s
      ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
      placement 0 changes; clock_tree 0 changes; layer/M8 0 changes; layer/M9 0 changes
      listed: 0 frozen.except names that match no change
      note: placement: frozen.except allows 153 changes
      note: clock_tree: frozen.except allows 114 changes
    cells_added 950, cells_removed 153, cells_resized 0, cells_moved 0, nets_rerouted 2054

and its equivalence checks, against the resynthesised patched netlist and
the patched RTL::

    equiv  569 of 569 outputs, 3862 of 3862 registers' next states, 1472 of 1472 macro inputs proved equal to the synthesised netlist
    rtl    569 of 569 outputs, 3862 of 3862 registers' next states, 1472 of 1472 macro inputs proved equal to the RTL

``make release`` at ``7cb265e`` first found the record commit equal to the
design commit but for ``runs/signoff.csv`` and every ECO source in the
design commit (``release_commits: PASS, 0 failed``), then::

    commit 7cb265eb791d5c81043ddb21576d2534fc81c6ba
    tree clean
    release-tile                   616 s  passed SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release-top-eco               2121 s  passed SIGNOFF PASS ddc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    release-manifest                 2 s  passed

``record`` passed in both release runs (16 of 16 items of the tile and 20
of 20 of the ECO'd top). ``make release`` took 45 min 39 s of wall time.
Its manifest names both commits and all four runs, each SIGNOFF PASS with
signoff 1.6d, and ends ``handoff_manifest: PASS, 18 views, 0 failed``.

3  The ECO
----------

The ECO stage ran in 29 s (``reports/eco_function.rpt`` of the ECO's
folder). The cone comparison of ``flow/eco_patch.py`` took 5,814 roots of
the patched netlist, found 191 whose cone differs, and wrote 112 new
registers, 470 gates to copy and 103 release nets to reuse in place of a
copy; two registers are gone. In the database that became::

    cells before        105536
    new registers       112
    cells removed       153
    added registers                      112
    added gates of the patch             454
    added scan link buffers              112
    added repair buffers and sized copies 233
    added hold cells                     39

The 950 added cells are the sign-off command's ``cells_added``. The 153
removals, each listed under its cause in
``signoff/ddc_top_eco_frozen.toml`` and compared with the stage's report by
``check-eco-frozen``:

* 151 gates and hold cells of release cones that the patch replaced, left
  without a load: gates of the register file's read multiplexer and write
  decode, of the configuration buses' write strobes (CONTROL writes now
  stay off the tiles' PHASE) and of the AXI slave's answer logic, with 35
  repair buffers and 10 hold cells on those nets;
* the two registers of the reserved-word decode, ``write_reserved`` and
  ``read_reserved``, which the patched RTL no longer has.

``make report-hold-cells`` tables the hold cells of release 1.1's final
database and of the ECO's, by the class of path they serve::

    class                        release 1.1   ECO'd top
    ADC inputs                           637         637
    clk and axi_aclk crossings           295         319
    scan links                             8          13
    other functional paths               165         165
    all                                1,105       1,134

    stage              new adc crossing scan other gone
    ddc_top_eco_final   39   0       31    5     3   10

Of the 31 crossing cells, 22 sit on paths from the AXI slave's channel and
register decode into the register file's new CONTROL write and read selects
(``write_control``, ``read_control``), and 9 on crossing paths whose cones
the patch changed (``cfg_channel``, ``write_source``, ``write_phase``, the
write handshake and a read response). They carry the same 20 ps allowance
between the clock ports as every crossing path (integration notes,
section 10.3). The 5 scan-link cells, on release links inside the register
file and a source select, and the 3 others, on the AXI ready inputs, went
onto release paths that missed the ECO repair's aim after the change.

No release cell moved or was resized. The 112 new registers sit on the
leaf clock nets of neighbours on the free ``clk`` (114 clock-tree changes:
their 112 clock pins and the two removed registers' pins), at most 16 on
one leaf net, and each follows its neighbour in that neighbour's chain, so
no chain changes clock branch. The scan shift simulation passed through
all 16 chains of the ECO'd top (55,953 flops, 0 mismatches in 6,655
checked bits).

The picture (`eco_cells <r17_eco_cells.png>`_) marks the ECO's cells over
the routed top. The new cells stand beside the logic they join: the
CONTROL registers with their write and read selects at the west end,
beside the register file and the AXI slave, and each channel's staged and
active STOP, its parity of missed edges and its run gating along the spine,
beside its source select and egress. Most of them lie in the
buffer bands beside the spine's fence and in the channels, since the fence
is full and new cells join no fence (specification, section 9.1, step 6).
The top's own regions hold 68.2% in the final layout
(``check-utilization-final``; 2,623 of 3,848 um2), against 67.7% at
release 1.1's placement.

4  Before and after
-------------------

Run r16 is release 1.1's top and run r17 the ECO'd top; the tile is the
same database in both (its GDS is byte for byte release 1.1's,
``39cd896d...``). Margins, port spread, clock figures and power at full
load are the sign-off command's; skew, insertion and flat slack are the
project's flat timing; the stopped and idle cases are
``check-idle-power``. Every figure is at SS unless a corner is given.

=================================================  ==========================  ==========================
Figure                                             r16 (release 1.1)           r17 (release 1.2)
=================================================  ==========================  ==========================
Setup SS / hold FF, top, sign-off                  +18.5 / +5.4 ps             +16.0 / +4.7 ps (target
                                                                               +10.4 / +4.7)
Setup SS / hold FF, flat, layout tool's SPEF       +17.4 / +6.7 ps             +17.4 / +6.7 ps
Setup SS / hold FF, flat, delivered SPEF           +13.5 / +5.4 ps             +12.1 / +4.7 ps (target
                                                                               +8.2 / +4.0)
Setup SS / hold FF, tile, sign-off                 +16.2 / +5.1 ps             +16.2 / +5.1 ps
Flat skew in the top, across, in a tile (SS)       17.8, 18.1, 14.2 ps         17.8, 17.4, 14.2 ps
Flat skew on the delivered SPEF (SS)               17.5, 18.1, 13.8 ps         17.5, 17.5, 13.8 ps
Flat skew on the delivered SPEF (FF)               16.3, 25.5, 9.1 ps          18.2, 25.1, 9.1 ps
Spread at the ``clk`` port registers, sign-off     18.0, 13.3, 9.5 ps          19.7, 14.5, 10.5 ps
(SS, TT, FF)
Mean arrival at the port registers, sign-off,      441.2, 450.5 ps             443.2, 455.1 ps
``clk`` and ``axi_aclk``
Sign-off's clock skew over all the top's clock     248.6 ps                    249.2 ps
pins (lockup latches included)
Worst clock slew, sign-off (TT)                    not kept                    35.4 ps (limit 60)
Top's hold cells (ADC, crossing, scan, other)      1,105 (637, 295, 8, 165)    1,134 (637, 319, 13, 165)
Top's synthesized cells, placed cells              11,644, 17,880              12,117, 18,677
Top's cell area, sign-off                          3,117.1 um2                 3,213.9 um2
Wire length                                        410,668 um                  431,489 um
Timed endpoints                                    19,136                      19,576
Power on the workload, TT, every channel running   293.3 mW                    293.7 mW (+0.11%, target
                                                                               within 1%)
Top's own power, and its clock share               21.1 mW, 6.35 mW            21.4 mW, 6.41 mW
Idle-to-full-load power ratio, TT                  3.96%                       4.04% (11.9 of 295.5 mW)
Power with channels 3, 4, 9 and 14 stopped, TT     not possible                224.3 mW, 75.9% of full
                                                                               load (target 80%)
Static drop, VDD / VSS                             1.67% / 1.79%               1.67% / 1.82%
SLVT share of the top's final cells                2.2%                        3.4%
ADC latency, run and sync latencies, hop           19, 4, 4, 0                 19, 4, 4, 0 (every running
mismatches                                                                     channel)
=================================================  ==========================  ==========================

The full-load power of ``check-idle-power`` (295.5 mW) is the project's
own figure from the workload's activity at TT and differs from sign-off's
293.7 mW, as in release 1.1 (295.2 against 293.3 mW); each ratio is taken
within one method.

The ECO costs 2.6 ps of setup and 0.7 ps of hold at the top; both stay
above release 1.0.1's targets. The paths and the causes, from the sign-off
reports of the ECO's run and of a run with ``--only parasitics,slack`` of
the rebuilt release 1.1 top in the same build (setup +18.53 ps and hold
+5.36 ps, r16's figures):

* Setup, ``adc3_data[23]`` to ``u_ingress.g_adc[3].word[23]``, the worst
  path in both. The ADC inputs' budget is set against the register at the
  mean ``clk`` arrival (constraints, ADC inputs). The 112 new registers and
  the load they add to their leaf nets moved that mean from 441.2 to
  443.2 ps, and the reference register from one at 473.0 ps to one at
  475.3 ps, so the inputs arrive 2.3 ps later. The data path's input buffer
  gained 0.16 fF of wire beside a new net (0.3 ps), and the capture clock
  is 0.2 ps later. Slack: 18.5 to 16.0 ps.
* Hold at FF, ``g_tile[7].u_source_select.active_source[1]`` to
  ``ingress_source[1]``, the worst path in both. The capture branch through
  the channel's source-select clock gate, which gained no sink, gained
  0.5 fF on the gate's driver and 0.6 fF on the root buffer after it, wire
  that the extraction couples to new nets routed beside it, and the trunk
  buffers ahead of both ends carry 0.6 to 0.7 fF more with the new
  registers on their leaves. The capture clock arrives 2.0 ps later and
  the launch register, on the spine's free leaf net, 1.2 ps later. Slack: 5.4
  to 4.7 ps. The layout tool's extraction reads this path at 10.4 ps, so
  the ECO's hold repair, which aims 9 ps past the constraints on that
  extraction, did not touch it.

5  Power with channels stopped
------------------------------

``check-idle-power`` ran the release 1.2 bench's ``stop_workload`` run
beside the workload and the two run-low cases on the ECO's final netlists
and sign-off's extraction, over cycles 1,559 to 2,559 at TT::

    case            cycles   internal mW  switching mW  leakage mW   clock mW   total mW  annotated
    full      1559 to 2559       175.141       119.214       1.147     32.820    295.502     100.0%
    idle      1559 to 2559         6.924         3.087       1.144      5.781     11.155     100.0%
    runlow    1559 to 2559         6.924         3.087       1.917      5.781     11.928     100.0%
    stopped   1559 to 2559       132.869        90.108       1.338     26.251    224.315     100.0%
    ratio runlow    4.04% of full load over cycles 1559 to 2559
    ratio stopped  75.91% of full load, limit 80%
    top's own cells: full 22.556 mW, stopped 20.492 mW, run low 6.762 mW
    mean stopped tile 0.321 mW, mean tile with run low 0.323 mW

Each stopped tile draws 0.321 mW, the run-low level (0.323 mW), and the
twelve running tiles draw what they draw at full load. The sum that the
request's bound stands for, with these figures, is twelve sixteenths of the
tiles' 272.9 mW, four tiles at run low and the top's own 22.6 mW at full
load: 228.6 mW, or 77.3%. The measured 224.3 mW is 4.2 mW lower, because
the four stopped tiles (3, 4, 9 and 14) draw 70.4 mW at full load, above
four sixteenths of the tiles' share (68.2 mW), and because the top's own
cells save 2.1 mW when the four channels' source selects and egress lanes
close their clock gates.

6  Attempts
-----------

The ECO stage was brought up on working builds on a machine since
replaced; their databases are not kept. Figures are the layout tool's unless
sign-off is named. Each attempt keeps the changes of the ones before.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Attempt
     - Change
     - Result
   * - e1
     - Working builds before ``78cfec0``: the patch's cells legalized into
       the free sites of the routed top
     - Setup missed by 496 ps on the first of them. The fill and decap
       cells held the free sites beside the changed logic, and the spine's
       fence, nine rows tall and full, had no room for its new cells. The
       stage now takes the fill out, places each new cell at the middle of
       the pins it drives, lets new cells join no fence, and places the
       fill again at the end (specification, section 9.1, steps 4 and 6)
   * - e2
     - ``78cfec0``: incremental repair and routing on new cells and nets
       only
     - Setup +9.4 ps and hold +6.5 ps, 153 cells removed, 0 moved; the
       first sign-off failed the clock slew at 148 ps (limit 60) on a leaf
       net that a new register far from its neighbour had lengthened
   * - e3
     - ``2fa61bc``: each new register given a clock neighbour within 15 um
       on the least-loaded chain before legalization and started beside
       it; placement repair aimed 40 ps past the constraints; the link into
       a release register's scan input buffered; hold may pad any missing
       end, with new cells
     - Setup +14.7 ps and hold +9.1 ps. With at most six new registers on
       a leaf net, sign-off read hold at FF +3.69 ps, under release 1.0.1's
       +4.7 ps
   * - e4
     - ``4eb6446``: at most 16 new registers on a leaf net
     - Sign-off with ``--only frozen,clocks,slack``: frozen 9 of 9, clocks
       16 of 16, setup +16.0 ps, hold +4.71 ps at FF. This is the release;
       run r17's figures are in section 2

7  Open and not checked
-----------------------

* The hold margin at FF on the top is +4.707 ps against the target of
  +4.7 ps, 0.007 ps above it. The path is named in
  section 4; the layout tool's extraction reads it 5.7 ps higher, so the
  ECO's repair does not see it. The base flow's routed hold margin of 9 ps
  is not derived from a model of that gap (integration notes, section 10).
* With ``--seed 2``, the mutant that holds ``stop_active`` at 1 in the
  extra-edge term of the channel stop survives. While a channel runs its
  parity of missed edges is zero, so the term's value cannot reach a port;
  it is listed as a weakness and the design is unchanged.
* Most ECO cells lie outside the fences, in the buffer bands and the
  channels, and the top's own regions are at 68.2% in the final layout.
* The ECO's chain report ends with the lockup latches: the branch order
  section of release 1.1's report is not written for the new chain
  lengths, and the scan shift simulation does not read it.
* The runlow case reads 0.77 mW more leakage than the idle case at equal
  dynamic power; not traced. Run r16's two cases differed by 0.8 mW
  (11.7 and 10.9 mW), so the gap is not the ECO's.
* Tile 15 draws 10.7 mW on the workload against about 17.5 mW for the other
  tiles, in both the full and the stopped case. The workload tunes it to
  FREQ = 0x7FFFFFFF, so each lane's NCO phase moves by only 4 LSB from one
  word to the next (four samples advance 2^33 - 4), and its NCO and mixer
  switch far less. This is reasoned from the settings; the power of the
  tile's units was not measured.
* DRC ran on the windows that the sign-off command draws (282 of the top's
  1,408) and LVS traced metal to the cell pins without extracting devices,
  as in every release.

Pictures: `the ECO's cells over the routed top <r17_eco_cells.png>`_ and
`the ECO'd top after routing <r17_top_final.png>`_, both from the release
build.
