r21  After release 1.3: the top's final setup margin set for flat timing on the delivered files
===============================================================================================

1  Run
------

``make signoff`` ran on a clean clone of ``ff171a9`` with an empty build
folder, the layout tool at eight threads and the lock beside the clone, as
for a release. ``ff171a9`` changes one setting against release 1.3's
``cd29117``: the top's final setup repair margin, 11 to 16 ps (DDC
specification, section 10, repair margins). No record commit was made and
``make release`` did not run, so run r21 is no release: release 1.3 (run
r20) stays the signed-off hand-off.

2  Why
------

Run r20 missed release 1.3's flat setup target on the delivered netlists and
SPEF: +5.52 ps at SS against at least +8.2 ps, on ``adc0_valid`` into
``u_ingress.g_adc[0].word[48]``, which the top's sign-off read at +12.34 ps
(run r20, section 5). A probe of the flat session in the timer, on run r20's
hand-off files, showed the cause: the SDC's port budgets count from the
register nearest the mean clock arrival, which in the flat session is
``g_tile[11].u_tile/u_hb3_q.partial_30[22]`` (clock arrival 463.1 ps at SS),
among the tiles' registers, and in the top's sign-off run
``u_register_file.freq[3][23]``. The margin adds the 6.82 ps by which flat
timing read that end below the top's sign-off to the flat target:
8.2 + 6.82 = 15.02, rounded up to 16 ps. No other end of the top lay under
24.8 ps at sign-off in run r20, so the margin reaches that path alone.

On a development build from run r20's layout the repair's first pass sized
two buffers of the path (``max_length4291`` BUFx2 from LVT to SLVT,
``max_length4443`` BUFx6f to BUFx8), and the probe read the path at
+9.76 ps in the flat session.

3  Verdicts
-----------

``make signoff`` at ``ff171a9`` (``build/signoff/summary.txt``), all 23
steps passed::

    commit ff171a907c66bacbd5f150c23c6893647bf7d5ee
    tree clean
    signoff-tile                  1336 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                   2417 s  passed SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff                         18 s  passed
    check-stream-repeat             34 s  passed
    check-lef-views                  1 s  passed
    check-sdc-views                 10 s  passed
    check-liberty-views             17 s  passed
    handoff-manifest                 1 s  passed
    check-floorplan-tile             2 s  passed
    check-floorplan-top              2 s  passed
    check-utilization-final         18 s  passed
    check-slvt-final                14 s  passed
    check-scan-tile-final           20 s  passed
    check-scan-top-final           202 s  passed
    check-reset-x                    3 s  passed
    check-flat-timing               99 s  passed
    check-flat-timing-delivered    108 s  passed
    check-idle-power               851 s  passed
    check-stop-proof                 3 s  passed
    report-power-breakdown          35 s  passed
    report-hold-cells               17 s  passed
    exit-bench-final              1843 s  passed
    exit-evidence                    1 s  passed

The final-netlist bench gave the same latency, sync, run and hop figures as
run r20 (19, 4, 4 and 0 in all four sets).

4  Figures against run r20
--------------------------

==============================================  ===================  ===================
Figure                                          Run r20 (1.3)        Run r21
==============================================  ===================  ===================
Top setup SS / hold FF (sign-off)               +12.3 / +6.7 ps      +16.6 / +6.7 ps
Flat setup SS / hold FF, delivered files        +5.52 / +6.24 ps     +9.78 / +6.24 ps
Flat setup SS / hold FF, layout tool's SPEF     +8.30 / +6.14 ps     +8.30 / +6.14 ps
Top power at TT                                 284.301 mW           284.301 mW
Top's cell area (sign-off)                      2,738.09 um2         2,738.12 um2
Top's own regions, placement / final            61.7% / 63.2%        61.7% / 63.2%
Top's hold cells (ADC, crossing, scan, other)   854 (564, 92, 2,     854 (564, 92, 2,
                                                196)                 196)
Stopped channels; idle ratio                    75.9%; 4.26%         75.9%; 4.26%
SLVT share, top final                           6.1% (1,114 cells)   6.1% (1,115 cells)
IR drop, top VSS; port skew; clock slew         1.77%; 21.0; 33.9    1.77%; 21.0; 33.9
Tile                                            SIGNOFF PASS         SIGNOFF PASS, same
                                                                     final DEF as r20
==============================================  ===================  ===================

The flat worst setup on the delivered files is still ``adc0_valid`` into
the ingress, now at +9.78 ps, over the target of +8.2 ps.

5  Open
-------

- Run r21 is no release: a release of this design needs ``make signoff``
  from a clean clone of one design commit, the record commit on it and
  ``make release`` (DDC integration notes, section 9.1). Main's later
  commits change CI and documents only.
- The margin rests on the gap measured on one path in one run; a layout
  whose flat reference register moves would need it measured again.
