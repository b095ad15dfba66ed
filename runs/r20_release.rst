r20  Release 1.3: both levels signed off, with the tiles' abstracts closed at their pin stubs
==============================================================================================

1  Run
------

The release procedure of the README ran on a clean clone of design commit
``cd29117`` with an empty build folder, the layout tool at eight threads and
the lock beside the clone: ``make signoff`` (started 16:24, ended 18:36),
then the record commit ``536e90c``, which holds ``runs/signoff.csv`` alone,
then ``make release`` on the same build at ``536e90c``.

``cd29117`` changes one file against run r19's ``2b0c41f``: the abstracts
(section 3). RTL, constraints, floorplan, clock structure, repairs and
margins are those of run r19, and the locked limits are unchanged.

A development build of the same commit at the same thread count ran ahead
of the run (same commands, its own folder). Its top's final DEF and its
recovery's list of changed cells are byte for byte those of run r20
(SHA-256 ``94028a56...`` and ``f3256c28...``), and the two pictures below
were drawn from it.

.. image:: r20_top_final.png
   :alt: The routed top of run r20, with the sixteen tiles

.. image:: r20_recover_cells.png
   :alt: The top's own regions, with the 1,491 cells that the power recovery changed marked

2  Verdicts
-----------

``make signoff`` at ``cd29117`` (``build/signoff/summary.txt``)::

    commit cd291173a1cec71a0158d4ca6f8d1f9a716f2c12
    tree clean
    signoff-tile                  1157 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                   2760 s  passed SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff                         20 s  passed
    check-stream-repeat             36 s  passed
    check-lef-views                  2 s  passed
    check-sdc-views                 13 s  passed
    check-liberty-views             20 s  passed
    handoff-manifest                 1 s  passed
    check-floorplan-tile             3 s  passed
    check-floorplan-top              3 s  passed
    check-utilization-final         23 s  passed
    check-slvt-final                18 s  passed
    check-scan-tile-final           24 s  passed
    check-scan-top-final           194 s  passed
    check-reset-x                    3 s  passed
    check-flat-timing               97 s  passed
    check-flat-timing-delivered    103 s  passed
    check-idle-power               699 s  passed
    check-stop-proof                 3 s  passed
    report-power-breakdown          36 s  passed
    report-hold-cells               21 s  passed
    exit-bench-final              1913 s  passed
    exit-evidence                    1 s  passed

All 23 steps passed. The later steps ran no layout session and no
extraction again (``be7c26e``): ``handoff`` took 20 s, against 994 s in run
r18.

The top's checks that failed in runs r18 and r19, from its report::

    routing  inside, opens (0 of 19181), rules (0 violations), shorts (0), top_layer, top_supply_layer: pass
    lvs      gds/wires, gds/cells, wells, devices, ports (0 of 877), shorts (0 shorts), opens (0 of 19183 nets): pass
    drc      gds/wires, gds/cells, deck (ran 258 rules): pass, 1999 s
    electrical 13 of 13 items passed

``make release`` at ``536e90c`` passed with the release bars on both levels
(section 7).

2.1  The tile
.............

SIGNOFF PASS, 27 checks: setup +11.5 ps at SS (``cfg_data[7]`` into
``u_ctrl``), hold +6.249 ps at FF, power 16.574 mW on the workload at TT,
utilization 53.9%, IR drop 0.18%, clock skew 15.8 ps, clock slew 33.7 ps.
These equal run r18's tile: the tile's flow did not change, and only its
abstract did.

2.2  The top
............

SIGNOFF PASS, 29 checks: setup +12.3 ps at SS (``adc0_valid`` into
``u_ingress.g_adc[0].word[48]``), hold +6.743 ps at FF, power 284.301 mW at
TT (265.186 of it in the tiles, 19.115 in the top's own cells), IR drop
1.67% VDD and 1.77% VSS (at most 2.5%), port skew 21.0 ps, clock slew
33.9 ps, 18,299 placed cells of its own, wire length 401,815 um.

3  The abstracts' edge band
---------------------------

Run r19's top failed ``lvs`` (a short of net ``_0900_`` onto tile 8's
``cfg_data[17]``) and ``drc`` (two V2.S.2 markers) where its router ran
along tile 8's 1-um edge band onto a pin's in-line stub, which ``2b0c41f``
left out of the abstract, and put V2s beside the tile's own V2s (run r19,
section 3). Two ways had been left to try (run r19, section 4); ``cd29117``
makes both:

- Each signal pin's stub, the pin's own wire running on in line with it, is
  written as an obstruction again, but from two of its layer's pitches past
  the pin's inner end (M3 0.072 um, M4 and M5 0.096 um, M6 and M7
  0.128 um). The gap holds only the pin's own metal. It is shorter than any
  shape of another net can be there: one needs the layer's end-to-end
  spacing at both ends and its minimum length (M3 2 x 0.031 + 0.037 =
  0.099 um, M4 and M5 0.163 um, M6 and M7 0.148 um). It is longer than the
  end-of-line keep-out ahead of a wire that ends on the pin (M3 0.031 um, M4
  to M7 0.048 um), which run r19's predecessor ``dbb9628`` ran into with the
  obstruction flush against the pin. The bounds come from the technology
  LEF; the abstract's writer stops on a pin layer that has none.
- The band is closed on the obstruction layers below the lowest signal pin
  layer (M1 and M2 for the tile, M1 to M3 for the top), so that a parent
  puts no V1 or V2 there.

The tile's abstract: 64 obstructions over a signal pin cut back, 59 stubs
written from their gap on (5 were shorter than the gap), 21,937 cut shapes
of the band and 8 obstructions closing it on M1 and M2. ``cfg_data[17]``'s
pin is M3 from y = 91.94 to 92.34 um; its stub's obstruction now runs from
91.34 to 91.868 um. The LEF view check found both abstracts' pins equal to
their final DEFs.

The top's detailed route, and each routed repair's incremental route,
ended with 0 violations, and sign-off's ``routing``, ``lvs`` and ``drc``
passed.

4  Before and after
-------------------

Release 1.2's figures are run r17's (the top as the ECO on release 1.1's
routed top); release 1.3's are run r20's sign-off runs and own checks.
Sign-off figures at SS for setup and FF for hold; flat timing is the
project's flat check; power at TT on the sustained workload.

==============================================  ===================  ===================
Figure                                          Run r17              Run r20
==============================================  ===================  ===================
Tile setup SS / hold FF                         +16.2 / +5.1 ps      +11.5 / +6.2 ps
Top setup SS / hold FF                          +16.0 / +4.707 ps    +12.3 / +6.7 ps
Flat setup SS / hold FF, delivered files        +12.1 / +4.7 ps      +5.5 / +6.2 ps
Flat setup SS / hold FF, layout tool's SPEF     --                   +8.3 / +6.1 ps
Top's own regions, placement / final            67.7% / 68.2%        61.7% / 63.2%
Tile utilization, placement / final             53.5% / 54.3%        53.0% / 53.9%
SLVT share, tile placed / final                 26.8% / 25.6%        18.6% / 14.0%
SLVT share, top placed / final                  4.6% / 3.4%          5.0% / 6.1%
Tile cells, synthesized / placed                21,487 / 22,352      21,487 / 22,565
Top's own cells, synthesized / placed           11,644 / 18,677      12,117 / 18,299
Power, tile / top, TT                           17.016 / 293.7 mW    16.574 / 284.301 mW
Power with channels 3, 4, 9, 14 stopped         75.9%                75.9%
Idle-to-full-load ratio (larger case)           4.04%                4.26% (run low)
Top's hold cells (ADC, crossing, scan, other)   1,134 (637, 319,     854 (564, 92, 2,
                                                13, 165)             196)
IR drop, tile / top VDD / top VSS               0.19 / 1.67 / 1.82%  0.18 / 1.67 / 1.77%
Port skew at SS, clock slew (top)               --                   21.0 ps / 33.9 ps
Bench figures (latency, sync, run, hop)         19, 4, 4, 0          19, 4, 4, 0
==============================================  ===================  ===================

The bench figures are the final-netlist record's four sets (RTL; top
synthesized with tiles from RTL; top final with tiles from RTL; both final
netlists), each at the limits (at most 24, 4, 4 and 0). Every one of the 12
bench runs on both final netlists gave BENCH PASS.

The issue's targets and run r20's figures:

- met: both levels SIGNOFF PASS with the record and every own and view
  check; power 284.301 mW (at most 284.9); stopped 75.9% (at most 80%) and
  idle ratio 4.26% (at most 15%); own regions 61.7% / 63.2% (at most 62% /
  64%); tile 53.9% (at most 54.3%); setup and hold at each level; flat hold
  +6.2 ps on the delivered files (at least +4.0); 854 hold cells (fewer
  than 1,134); SLVT shares, IR drop, latencies, hop and skew shares.
- **missed: flat setup on the delivered netlists and SPEF, +5.52 ps at SS
  against at least +8.2 ps** (section 5).

4.1  Where the power goes
.........................

``make report-power-breakdown`` on run r20's sign-off runs (TT, sustained
workload, sign-off's activity and extraction). Release 1.2's table (run
r17) and run r18's are in run r18, section 4; the tile's flow and figures
equal run r18's.

==========================================  =======  =======  =======  =======
Tile unit (16.574 mW)                       Int. mW  Sw. mW   Leak mW  Total
==========================================  =======  =======  =======  =======
NCO and its table                           1.885    1.336    0.006    3.228
Mixer                                       1.622    0.985    0.005    2.612
HB1                                         1.774    1.031    0.009    2.814
HB2                                         1.503    0.815    0.006    2.324
HB3                                         2.191    1.067    0.014    3.272
Tile control, run gates, port registers     0.262    0.075    0.002    0.339
Clock tree                                  0.472    0.996    0.000    1.468
Hold, repair, port and scan buffers         0.172    0.342    0.003    0.517
==========================================  =======  =======  =======  =======

==========================================  =======  =======  =======  =======
Top unit (284.301 mW)                       Int. mW  Sw. mW   Leak mW  Total
==========================================  =======  =======  =======  =======
16 tiles                                    158.116  106.348  0.722    265.186
ADC ingress and broadcast                   1.268    0.679    0.002    1.949
Source selects                              2.318    0.928    0.004    3.250
Register file, AXI slave, config bus        2.181    0.007    0.009    2.197
Control tree                                0.086    0.000    0.000    0.086
Egress                                      0.921    0.146    0.002    1.068
Clock tree                                  3.000    2.628    0.002    5.629
Hold, repair, port and scan buffers         1.200    3.711    0.022    4.935
==========================================  =======  =======  =======  =======

By class, the tile draws 1.550 mW in its clock network, 6.690 mW in its
3,258 registers and 8.335 mW in combinational logic; the top's own cells
5.757, 6.807 and 6.551 mW. The breakdown's totals equal sign-off's in each
component (0.000% apart).

5  Flat setup on the delivered files
------------------------------------

Flat timing of both final netlists with the hand-off's SPEF (sign-off's
extraction) reads the worst setup at SS on ``adc0_valid`` into
``u_ingress.g_adc[0].word[48]``: +5.52 ps. On the layout tool's SPEF the
same path reads +9.20 ps (worst of that session +8.30 ps, inside tile 13's
HB3), and the top's sign-off run reads it +12.34 ps, its own worst. The
other ADC valid inputs read +25.0 ps (``adc3_valid``) and more in the flat
session. The own check passes, since its slack limit is 0; the release
target of +8.2 ps is not met.

The path is an input port's: its budget counts from the register nearest
the mean clock arrival (the SDC's port budgets). In the top's sign-off run
that register is ``u_register_file.freq[3][23]``, chosen among the top's
own registers; the flat session chooses among all registers, the tiles'
49,000 included, so that the budget's reference moves with the tiles'
insertion. A probe of the flat session's choice is in section 8. The final
setup repair of the top works on sign-off's extraction of the top alone,
with a margin of 11 ps (DDC specification, section 10), and left this path
at +12.3 ps, so nothing aimed it at the flat figure.

This is one attempt. It is listed in ``signoff/pending`` with its figure and
cause.

6  Hold cells by class
----------------------

``make report-hold-cells`` on run r20's top, each routed stage timed on
sign-off's extraction of its DEF::

    class                      ddc_top_clock_trim cells chains um2 beyond ddc_top_clock cells chains  um2 beyond ddc_top_hold2 cells chains  um2 beyond ddc_top_final cells chains  um2 beyond
    ADC inputs                                        0      0 0.0      0                 564    125 42.7      3                 564    125 42.7      3                 564    125 42.7      3
    clk and axi_aclk crossings                        0      0 0.0      0                  92     38  8.0      1                  92     38  8.0      1                  92     38  8.0      1
    scan links                                        0      0 0.0      0                   2      2  0.1      0                   2      2  0.1      0                   2      2  0.1      0
    other functional paths                           21     10 1.5     18                 196     71 16.0     19                 196     71 16.0     19                 196     71 16.0     19
    all                                              21     10 1.5     18                 854    236 66.9     23                 854    236 66.9     23                 854    236 66.9     23

Against run r18's 765 (518, 71, 0, 176), the same flow gave 89 more on
another layout (the abstracts changed, so the top's routes did). 18 of the
21 cells that stand before the final repair sit on links from
``u_broadcast_west`` into ``g_tile[6].u_source_select`` with 49 to 78 ps of
hold slack at FF; the final repair removes cells only down to its margin
and left them. ``signoff/pending`` keeps ``release-1.1-crossing_hold_cells``
with release 1.2's 319, the last figure before this release; release 1.3's
is 92.

7  Release
----------

``make release`` ran at the record commit ``536e90c`` on the same build,
after the release check had found the record commit equal to the design
commit but for ``runs/signoff.csv`` and the tree clean
(``build/signoff/release/summary.txt``)::

    commit 536e90c48604b385e72bbc48f003f30bf6f666fb
    tree clean
    release-tile                   548 s  passed SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release-top                   1970 s  passed SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-manifest                 1 s  passed

The release bars held every recorded figure (``record`` 16 of 16 items for
the tile, 20 of 20 for the top). The manifest names the design and record
commits, both levels' record and release runs (SIGNOFF PASS each) and the
four view checks (PASS each), and marks all 18 views as read by a run or a
check. Tag ``v1.3`` is on ``536e90c``.

8  Open and not checked
-----------------------

- Flat setup on the delivered files, +5.52 ps against +8.2 ps (section 5),
  one attempt.
- The gap of 72 to 128 nm left open at each stub rests on the technology
  LEF's rules; sign-off's DRC deck passed the top, and no wire of the top
  was seen in a gap. Whether another parent's router could reach a gap
  through a rule the LEF lacks was not probed.
- The two pictures come from the development build whose files equal run
  r20's (section 1), not from run r20's own folder.
- The top's 18 hold cells on ``u_broadcast_west`` links with more than
  49 ps of hold slack are not taken out (section 6).
- A clean ``make build/ddc_top/final.def`` stops at the top's first
  sign-off extraction when the tile's TT view is missing: the extraction's
  rule does not name it. ``make signoff`` builds the tile's views first and
  is not affected.
