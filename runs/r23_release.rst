r23  Release 1.3.1: both levels signed off, the repairs' port budgets counted from sign-off's reference
=======================================================================================================

1  Run
------

The release procedure of the README ran on a clean clone of design commit
``60d59ad`` with an empty build folder, the layout tool at eight threads and
the lock beside the clone: ``make signoff``, then the record commit
``af8f825``, which holds ``runs/signoff.csv`` alone, then ``make release`` on
the same build at ``af8f825``.

Against run r22's ``ef8b869``, ``60d59ad`` changes the routed repairs and
the hold-cell report only: each reads sign-off's extraction before the
constraints, so that the port budgets count from the register that sign-off
takes as nearest the mean clock arrival (run r22, section 4). Against
release 1.3 (``cd29117``) the design commit also holds the source select's
mend, the restored hold check on the AXI command fields, the top bench's
``stop_source`` case and the top's final setup margin of 16 ps (run r22,
section 1; run r21).

A development build of ``1c87875`` from run r22's layouts ran ahead of the
run with the same flow. Its top's and tile's final DEFs and the top's list
of cells that the recovery changed are byte for byte those of run r23
(SHA-256 ``2be0f15f...``, ``f105568f...``), and the two pictures below were
drawn from it.

.. image:: r23_top_final.png
   :alt: The routed top of run r23, with the sixteen tiles

.. image:: r23_recover_cells.png
   :alt: The top's own regions, with the 1,433 cells that the power recovery changed marked

2  Verdicts
-----------

``make signoff`` at ``60d59ad`` (``build/signoff/summary.txt``)::

    commit 60d59ad5b55ae0e531849532d9ea5d4155a7f6fe
    tree clean
    signoff-tile                   691 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                   1249 s  passed SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff                         13 s  passed
    check-stream-repeat             23 s  passed
    check-lef-views                  1 s  passed
    check-sdc-views                  7 s  passed
    check-liberty-views             10 s  passed
    handoff-manifest                 1 s  passed
    check-floorplan-tile             1 s  passed
    check-floorplan-top              2 s  passed
    check-utilization-final         12 s  passed
    check-slvt-final                11 s  passed
    check-scan-tile-final           13 s  passed
    check-scan-top-final           135 s  passed
    check-reset-x                    2 s  passed
    check-flat-timing               58 s  passed
    check-flat-timing-delivered     52 s  passed
    check-idle-power               443 s  passed
    check-stop-proof                 1 s  passed
    report-power-breakdown          17 s  passed
    report-hold-cells                8 s  passed
    exit-bench-final               858 s  passed
    exit-evidence                    0 s  passed

All 23 steps passed. The final-netlist bench passed all twelve runs of the
design file on both final netlists, ``stop`` with its ``stop_source`` part,
and gave 19, 4, 4 and 0 for the latency, sync, run and hop figures in all
four sets of the record (RTL; top synthesized with tiles from RTL; top final
with tiles from RTL; both final netlists).

3  Before and after
-------------------

Release 1.3's figures are run r20's; release 1.3.1's are run r23's sign-off
runs and own checks. Sign-off figures at SS for setup and FF for hold; flat
timing is the project's flat check; power at TT on the sustained workload.

==============================================  ===================  ===================
Figure                                          Run r20 (1.3)        Run r23 (1.3.1)
==============================================  ===================  ===================
Tile setup SS / hold FF                         +11.5 / +6.2 ps      +11.9 / +6.2 ps
Top setup SS / hold FF                          +12.3 / +6.7 ps      +38.2 / +6.4 ps
Flat setup SS / hold FF, delivered files        +5.5 / +6.2 ps       +12.3 / +6.2 ps
Flat setup SS / hold FF, layout tool's SPEF     +8.3 / +6.1 ps       +8.3 / +4.0 ps
Top's own regions, placement / final            61.7% / 63.2%        59.5% / 61.3%
Tile utilization, placement / final             53.0% / 53.9%        53.0% / 53.9%
SLVT share, tile placed / final                 18.6% / 14.0%        18.6% / 14.1%
SLVT share, top placed / final                  5.0% / 6.1%          5.1% / 5.3%
Tile cells, synthesized / placed                21,487 / 22,565      21,487 / 22,564
Top's own cells, synthesized / placed           12,117 / 18,299      12,185 / 18,308
Power, tile / top, TT                           16.574 / 284.301 mW  16.573 / 283.712 mW
Power with channels 3, 4, 9, 14 stopped         75.9%                75.9%
Idle-to-full-load ratio (larger case)           4.26% (run low)      4.23% (run low)
Top's hold cells (ADC, crossing, scan, other)   854 (564, 92, 2,     1,025 (624, 227, 1,
                                                196)                 173)
IR drop, tile / top                             0.18 / 1.77%         0.18 / 1.64%
Clock skew over the top's clock pins, SS        229.2 ps             228.6 ps
Port skew at SS (top)                           21.0 ps              28.8 ps
Clock gates of the top                          44                   44
Bench figures (latency, sync, run, hop)         19, 4, 4, 0          19, 4, 4, 0
==============================================  ===================  ===================

Every target of release 1.3 is met: both levels SIGNOFF PASS with the record
and every own and view check; power 283.712 mW (at most 284.9); stopped
75.9% (at most 80%) and idle ratio 4.23% (at most 15%); own regions 59.5% /
61.3% (at most 62% / 64%); tile 53.9% (at most 54.3%); setup and hold at
each level (at least +10.4 / +4.7 ps); flat setup and hold on the delivered
files +12.33 / +6.24 ps (at least +8.2 / +4.0); 1,025 hold cells (fewer
than 1,134); SLVT shares, IR drop, latencies, hop and skew shares.

The flat check on the layout tool's SPEF, which has no target of its own
beyond sign-off's zero, reads hold at FF at +3.99 ps (+6.14 ps in run r20);
the delivered files, which are sign-off's extraction, read +6.24 ps.

The source copies load on the free clock with an enable, so the top keeps
its 44 clock gates and the tree its structure; the 16 new run registers and
the 64 copies sit with the source selects in the spine band.

3.1  Where the power goes
.........................

``make report-power-breakdown`` on run r23's sign-off runs (TT, sustained
workload, sign-off's activity and extraction). Run r20's table is in run
r20, section 4.1; the tile's figures equal run r20's within 0.002 mW.

==========================================  =======  =======  =======  =======
Top unit (283.712 mW)                       Int. mW  Sw. mW   Leak mW  Total
==========================================  =======  =======  =======  =======
16 tiles                                    158.088  106.346  0.729    265.163
ADC ingress and broadcast                   1.262    0.646    0.002    1.910
Source selects                              2.338    0.863    0.004    3.206
Register file, AXI slave, config bus        2.151    0.007    0.008    2.166
Control tree                                0.086    0.000    0.001    0.086
Egress                                      0.922    0.146    0.002    1.070
Clock tree                                  3.048    2.501    0.002    5.551
Hold buffers (1,025)                        0.215    0.061    0.001    0.277
Repair, port and scan buffers               0.837    3.427    0.017    4.281
==========================================  =======  =======  =======  =======

The top's own cells draw 5.670 mW in the clock network, 6.782 mW in 3,910
registers and latches and 6.096 mW in combinational logic (5.757, 6.807 and
6.551 mW in run r20).

4  Hold cells by class
----------------------

``make report-hold-cells`` on run r23's routed stages, each timed on
sign-off's extraction with the extraction read before the constraints:

=============================  ===========  =====  =====  ======
Class                          clock_trim   clock  hold2  final
=============================  ===========  =====  =====  ======
ADC inputs                     115          624    624    624
``clk`` and ``axi_aclk``       12           227    227    227
crossings
Scan links                     0            1      1      1
Other functional paths         7            173    173    173
All                            134          1,025  1,025  1,025
=============================  ===========  =====  =====  ======

The first pass of the final repair (stage ``clock``) added 891 cells and the
second (``hold2``) none. Against run r20, the crossing gained 135 cells with
the restored hold check on the AXI command fields, and the ADC inputs 60,
since the repairs now count the inputs from sign-off's reference register.

5  Release
----------

``make release`` ran at the record commit ``af8f825`` on the same build,
after the release check had found the record commit equal to the design
commit but for ``runs/signoff.csv`` and the tree clean
(``build/signoff/release/summary.txt``)::

    commit af8f82546fdc4225695e2dbef0415285c0455251
    tree clean
    release-tile                   391 s  passed SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release-top                    777 s  passed SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-manifest                 0 s  passed

The release bars held every recorded figure (``record`` 16 of 16 items for
the tile, 20 of 20 for the top). The manifest marks all 18 views as read by
a run or a check, with 0 failed. Tag ``v1.3.1`` is on ``af8f825``.

6  Open and not checked
-----------------------

- ``release-1.1-crossing_hold_cells`` stays in ``signoff/pending`` with 227
  cells: the restored hold check on the AXI command fields brought back
  most of what release 1.3 had removed.
- The repairs' margins (DDC specification, section 10) rest on gaps
  measured in runs r18 and r20; this run did not measure them again.
- The two pictures come from the development build whose files equal run
  r23's (section 1), not from run r23's own folder.
- The ``stop_source`` case was seen to fail on the RTL before the mend in
  the simulator that sign-off's bench uses, on a build of the same bench
  (76 errors); the release's own runs read the mended RTL only.
