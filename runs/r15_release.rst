r15  Release 1.0.1: one release procedure, hand-off views read by checks
=========================================================================

1  Run
------

The release procedure of the README ran on a clean clone of the design
commit ``bc5ec30`` with an empty build folder, the layout tool at four
threads, and the lock beside the clone. ``make signoff`` rebuilt both levels
from the RTL, ran the sign-off command whole on the tile and then on the
top with ``--record``, collected the hand-off, streamed both final DEFs a
second time, ran the three view checks, wrote the manifest and ran the own
checks. The record runs wrote exactly the rows that ``runs/signoff.csv``
already held, so the record commit ``4a88253`` is an empty commit. ``make
release`` then ran on the same build at ``4a88253``.

Two earlier starts were stopped and are not part of the record:

* At ``38e43ff`` the first start ran without the lock beside the clone, and
  the tile's sign-off reported ``lock`` as not applicable. It was stopped
  and started again from an empty build with the lock in place.
* The second start at ``38e43ff`` showed that the tile's record run writes
  the committed rows again byte for byte. The release commit check then
  failed an unchanged record, which would have stopped ``make release``. It
  was stopped during the top's run, the check was changed to note an
  unchanged record and fail only on other files (``bc5ec30``), and the run
  was started a third time from an empty build.

No RTL, constraint or layout script changed since release 1.0. The changes
are the stream (no time in the GDS header, and content stamps for the
stream and picture rules), the delivered SPEF, the hand-off collection after
the sign-off runs, the view checks, the manifest, the release check and the
three added bench runs on the final netlists.

2  Verdicts
-----------

``make signoff`` at ``bc5ec30``::

    commit bc5ec304c48305cee2a52742e100e288bb3b0584
    tree clean
    signoff-tile                 884 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                 2860 s  passed SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff                       13 s  passed
    check-stream-repeat           40 s  passed
    check-lef-views                3 s  passed
    check-sdc-views               21 s  passed
    check-liberty-views           18 s  passed
    handoff-manifest               1 s  passed
    check-floorplan-tile           4 s  passed
    check-floorplan-top            4 s  passed
    check-utilization-final       20 s  passed
    check-slvt-final              11 s  passed
    check-scan-tile-final         34 s  passed
    check-scan-top-final         246 s  passed
    check-reset-x                  4 s  passed
    check-flat-timing            138 s  passed
    check-idle-power             530 s  passed
    exit-bench-final             957 s  passed
    exit-evidence                  1 s  passed

``make signoff`` took 96 min 28 s of wall time. The manifest that it wrote
is ``handoff_manifest: PASS, 18 views, 0 failed``.

``make release`` at ``4a88253``::

    python3 scripts/release_commits.py build/signoff/summary.txt
    design commit  bc5ec304c48305cee2a52742e100e288bb3b0584
    record commit  4a882534452caf4e50d8c158947b94b39542e0c9
    note: runs/signoff.csv is the same at HEAD as at the design commit, so the record runs wrote the committed figures again
    release_commits: PASS, 0 failed

    commit 4a882534452caf4e50d8c158947b94b39542e0c9
    tree clean
    release-tile                 580 s  passed SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release-top                 2121 s  passed SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release-manifest               2 s  passed

``record`` passed in both release runs (16 of 16 figures of the tile and 20
of 20 of the top within their bounds). ``make release`` took 45 min 3 s of
wall time. Its manifest names both commits and all four runs::

    design commit             bc5ec304c48305cee2a52742e100e288bb3b0584, clean
    record commit             4a882534452caf4e50d8c158947b94b39542e0c9, clean
    ddc_tile sign-off run     SIGNOFF PASS, signoff 1.6d, record bars
    ddc_top sign-off run      SIGNOFF PASS, signoff 1.6d, record bars
    ddc_tile release run      SIGNOFF PASS, signoff 1.6d, release bars
    ddc_top release run       SIGNOFF PASS, signoff 1.6d, release bars
    view check                check-lef-views PASS
    view check                check-sdc-views PASS
    view check                check-liberty-views PASS
    ddc_tile/ddc_tile.gds  39cd896d...  read by ddc_tile sign-off run, read by ddc_top sign-off run,
                                        read by ddc_tile release run, read by ddc_top release run
    handoff_manifest: PASS, 18 views, 0 failed

The lines are shortened here: the manifest also gives the report and its
time for each run, and the size and full checksum of each view.

3  Figures
----------

Every figure of both sign-off reports equals that of run r14 (86 of the
tile and 105 of the top), and so does every flat timing figure. The
hand-off's LEF, Liberty, netlist and SDC views have the same SHA-256 as
r14's. The GDS files differ from r14's only in the library header's time,
and the delivered SPEF is now sign-off's extraction. The main figures are
listed below.

=======================================  =====================  =====================
Figure                                   Tile                   Top
=======================================  =====================  =====================
Setup slack, SS, extracted               +16.2 ps               +10.4 ps (ADC input)
Hold slack, FF                           +5.1 ps                +4.7 ps
Static drop, worst rail                  0.19%                  2.05% (VSS), 60-um bumps
Clock skew, own registers                18.4 ps                84.0 ps
Power on the workload, TT                17.0 mW                293.6 mW
DRC markers beyond the stock rules       0                      0 (282 of 1,408
                                                                windows)
Placed cells, final                      22,352                 19,181 own
Die                                      68.58 x 92.34 um       634.7 x 211.4 um
=======================================  =====================  =====================

Flat timing gave setup +8.18 ps (SS, ADC input), hold +4.0 ps (FF), and
across the boundary +150.40 and +6.85 ps, with skew of 68.1 ps in the top,
56.5 ps across the boundary and 14.2 ps in a tile (SS).

4  Hand-off
-----------

Two streams of each final DEF gave the same bytes (``check-stream-repeat``),
and the first of them was the file that both sign-off runs read::

    39cd896d6c5adeb37ea67fec67d10a2126818d58afe96886842732b9b4335619  build/ddc_tile/final.gds
    39cd896d6c5adeb37ea67fec67d10a2126818d58afe96886842732b9b4335619  build/stream_repeat/ddc_tile.gds
    32f673a0714bb02b7491b00596748c4ec375d9e3c7730f85b076adbc3cf2a0d3  build/ddc_top/final.gds
    32f673a0714bb02b7491b00596748c4ec375d9e3c7730f85b076adbc3cf2a0d3  build/stream_repeat/ddc_top.gds

Streams of r14's final DEFs with the new script, made during the work, gave
the same two checksums. The comparison failed on r14's own GDS files, which
carried the time of their stream.

The LEF check found both abstracts equal to their final DEFs::

    ddc_tile: size 68.58 x 92.34 um, 131 pins (2 supply), 155 shapes, all equal to final.def
    ddc_top: size 634.716 x 211.41 um, 877 pins (2 supply), 1,086 shapes, all equal to final.def

The SDC view check timed both modes of both levels at SS and FF with every
object matched and no unconstrained endpoint. Its worst slacks against the
sign-off figures, in ps, are listed below.

==================  ==========  ==========  ======  ========  ========  ======
Session             Setup       Sign-off    Diff    Hold      Sign-off  Diff
==================  ==========  ==========  ======  ========  ========  ======
ddc_tile func SS    +18.31      +16.22      +2.09   +12.90    +14.58    -1.68
ddc_tile func FF    +78.53      +76.41      +2.12   +3.91     +5.13     -1.22
ddc_tile shift SS   +6793.95    +6817.47    -23.51  +12.90    +14.58    -1.68
ddc_tile shift FF   +6877.96    +6889.23    -11.27  +3.91     +5.13     -1.22
ddc_top func SS     +13.00      +10.44      +2.56   +14.19    +14.23    -0.05
ddc_top func FF     +133.87     +131.82     +2.05   +4.67     +4.70     -0.02
ddc_top shift SS    +4514.06    +4513.60    +0.46   +14.19    +14.23    -0.05
ddc_top shift FF    +4712.75    +4712.56    +0.20   +4.67     +4.70     -0.02
==================  ==========  ==========  ======  ========  ========  ======

The Liberty check passed 57 figures. The largest differences between the
top's Liberty view and its netlist were 6.71 ps at SS and 3.22 ps at TT
(both the AXI4-Lite clock-to-output), and 2.35 ps at FF (run and sync hold)::

    SS      ADC               setup from inputs          13.00     13.00     12.44       -0.57
    SS      JESD              clock-to-output max       739.63    739.63    745.64       +6.00
    SS      AXI4-Lite         clock-to-output max       709.95    709.95    716.67       +6.71
    SS      run and sync      hold from inputs           67.18     67.18     68.69       +1.50

The manifest of ``make signoff`` marks every one of the 18 views as read by
a sign-off run or a view check (``handoff_manifest: PASS, 18 views, 0
failed``).

5  Exit criteria
----------------

Exit criterion 1, the clean rebuild: the record runs and the release runs
above, all SIGNOFF PASS, and every own check and view check passed on the
same layouts.

Exit criterion 2, the bench evidence: ``make exit-evidence`` collected the
lines of nine runs of the top bench from the top's sign-off run (the RTL of
both levels, and the top's synthesized and final netlists with the tiles
from RTL, three random starts and all ones each) and from ``make
exit-bench-final`` (the final netlists of both levels together, from an
unknown start). All 90 runs ended BENCH PASS, and the bench fails a run if
any tile differs from tile 0::

    figure                  limit       set 1       set 2       set 3       set 4
    adc_latency_cycles      <= 24          19          19          19          19
    sync_latency_cycles      <= 4           4           4           4           4
    run_latency_cycles       <= 4           4           4           4           4
    hop_mismatched_words     <= 0           0           0           0           0
      set 1: RTL of both levels, 9 runs
      set 2: top synthesized netlist, tiles from RTL, 36 runs
      set 3: top final netlist, tiles from RTL, 36 runs
      set 4: final netlists of the top and the tile, 9 runs

The ``axi``, ``resets`` and ``meeting`` runs were added to set 4 in this
run and print no figure. On the final netlists of both levels they took
239, 126 and 171 s and ended BENCH PASS, and the nine runs together took
940 s. The netlists that they read are the hand-off's. The sign-off run read
21 RTL, bench and design files, all equal to the checkout of ``bc5ec30``.

Exit criterion 3, the idle-to-full-load power ratio, at TT over cycles
1,559 to 2,559, equal to run r14::

    case            cycles   internal mW  switching mW  leakage mW   clock mW   total mW  annotated
    full      1559 to 2559       175.177       119.072       1.146     32.472    295.395     100.0%
    idle      1559 to 2559         6.884         2.920       1.143      5.483     10.947     100.0%
    runlow    1559 to 2559         6.885         2.920       1.916      5.483     11.721     100.0%
    larger ratio 3.97% (runlow), limit 15%

6  Not checked
--------------

DRC ran on the windows that the sign-off command draws (36 of the tile's 70
and 282 of the top's 1,408) and LVS traced metal to the cell pins without extracting devices, as
the sign-off command does for this kit. The Liberty views were
characterised on the layout tool's extraction, while the SPEF is
sign-off's, and flat timing still reads the layout tool's SPEF. The SDC view
check's setup tolerance (30 ps below sign-off) would not see a setup budget
that is too large by less than that. The scan and clock ports are listed in
the Liberty check but not judged.
