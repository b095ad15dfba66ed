r14  Release 1.0: clean rebuild, sign-off with the record and the release bars
==============================================================================

1  Run
------

``make signoff`` ran on a clean clone of commit ``37ef171`` with an empty
build folder, the layout tool at four threads, and the lock beside the
clone. It rebuilt both levels from the RTL to their GDS and hand-off
views. The tile's sign-off passed with ``--record`` (758 s). The top's failed
one DRC marker, listed below, and its own checks stopped there.

The top's fix went in as commits ``0129a6b`` (the sliver removed, which
took the VSS drop to 9.23% and was reverted in ``1b48289``) and ``b834c36``
(the routed ECO joins the cut stripe). The same clone was brought to
``b834c36``. Only the top's stages reran: the tile's ECO ran again and wrote
the same database, so its final layout, views and GDS stayed those of the
tile's run. Then ``make signoff-top`` ran the top's sign-off whole with
``--record``, and ``make signoff`` ran the own checks and the bench evidence
on the same layouts, with ``SIGNOFF_STEPS`` set to them alone, beside it.

The sign-off command takes ``--record`` and ``--release`` only in runs of
their own. After each record run, its ``runs/signoff.csv`` was committed
(``29c6c24`` for the tile, ``e6c74d3`` for the top), and the release run of
that level ran on a clone of the commit on the same build folder
(``make release-tile``, ``make release-top``), with its reports in
``build/signoff/release``. The tile's release run compares only the tile's
rows, which are the same in both commits.

2  Verdicts
-----------

The summaries of the runs are listed below. The first is that of the clean
clone at ``37ef171``, whose top failed one DRC marker::

    commit 37ef171
    signoff-tile                 758 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                 2911 s  FAILED SIGNOFF FAIL ddc_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  drc          3 of 4 items passed, 2593 s
            fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (260.66, 210.12) in ddc_top; stock blocks have none

The grid generator had cut the north strip's VSS stripe, a sliver of 0.1 um
clipped at the core edge, 40 nm apart at an M9 strap. Removing the sliver
(``0129a6b``) took the VSS drop to 9.23% at the north strip in a top run
that was stopped, because the sliver fed those rows, so it was reverted
and the routed ECO joins the pieces instead (``b834c36``). The signoff deck
found no M8 marker in a window around the joint before the run.

On ``b834c36``, in the same clone::

    make signoff-top:  SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    commit b834c36
    check-floorplan-tile           5 s  passed
    check-floorplan-top            6 s  passed
    check-utilization-final       31 s  passed
    check-slvt-final              24 s  passed
    check-scan-tile-final         47 s  passed
    check-scan-top-final         241 s  passed
    check-reset-x                  5 s  passed
    check-flat-timing            168 s  passed
    check-idle-power             575 s  passed
    exit-bench-final             474 s  passed

    make exit-evidence:  exit_evidence: PASS, 0 failed

The release runs::

    make release-tile (29c6c24):  SIGNOFF PASS ddc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    make release-top (e6c74d3):   SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` is not applicable in a run that writes the record, and passes in
a release run (16 of 16 figures of the tile within their bounds).

3  Figures
----------

The main figures of both levels are listed below, from the sign-off reports
and the own checks of this run, with run r10 beside them.

=======================================  =====================  =====================
Figure                                   Tile (r10 / r14)       Top (r10 / r14)
=======================================  =====================  =====================
Setup slack, SS, extracted               +17.5 / +16.2 ps       +0.3 / +10.4 ps
                                                                (ADC input)
Hold slack, FF                           +6.9 / +5.1 ps         +2.8 / +4.7 ps
Static drop, worst rail                  0.18% / 0.19%          1.94% / 2.05% (VSS);
                                                                48 / 60-um bumps
Clock skew, own registers                11.5 / 18.4 ps         89.6 / 84.0 ps
Port register skew, SS                   8.3 / 8.0 ps           27.0 / 39.9 ps
Power on the workload, TT                22.5 / 17.0 mW         382.8 / 293.6 mW
                                                                (272.2 in the tiles)
DRC markers beyond the stock rules       0 / 0                  0 / 0 (282 of 1,408
                                                                windows)
Router violations                        0 / 0                  0 / 0
Synthesized cells                        23,597 / 21,487        11,635 / 11,644
Placed cells, final                      24,718 / 22,352        20,387 / 19,181 own
Cell area, final                         3,757 / 3,317 um2      3,215 / 3,168 um2 own
Die                                      72.90 x 98.28 /        669.3 x 223.3 /
                                         68.58 x 92.34 um       634.7 x 211.4 um
Lines and branches covered               100%, 100%             100%, 100%
Mutants caught                           29 of 30, 20 of 20     30 of 30, 20 of 20
=======================================  =====================  =====================

The die areas are 6,332.7 um2 and 134,185 um2, under the goals of 7,200 and
150,000 um2. Flat timing across the hierarchy (``check-flat-timing``) is
listed below.

===========================  ==========  ==========  ==========  ==========
Figure                       SS func     SS shift    FF func     FF shift
===========================  ==========  ==========  ==========  ==========
Setup, worst (ps)            +8.2        +4510.6     +125.3      +4711.1
Hold, worst (ps)             +10.6       +10.6       +4.0        +4.0
Setup across the boundary    +150.4      +6338.4     +433.5      +6619.3
Hold across the boundary     +36.6       +36.6       +6.9        +6.9
Skew in the top (ps)         68.1        68.1        39.6        39.6
Skew across the boundary     56.5        56.5        40.9        40.9
Skew in a tile               14.2        14.2        9.2         9.2
===========================  ==========  ==========  ==========  ==========

The ADC inputs read +10.4 ps of setup at SS and +15.3 ps of hold at FF
(OpenSTA on sign-off's parasitics, with the project's constraints), a window
of 25.7 ps against 3.1 ps in r10. The mean clock arrival is 478 ps at the
top's registers and 480 ps at the
tiles' at SS (r10: 558 ps), and 290 and 298 ps at FF (r10: 348 ps). The
top's hold cells at the final stage are 2,741 (r10: 3,930): 1,113 on ADC
inputs, 434 on the ``clk`` and ``axi_aclk`` crossing, 729 on scan links and
465 on other paths (``make report-hold-cells`` on the rebuild of run r15,
whose netlist is this run's). The 2,624 first given here had been counted
on the top of ``0129a6b``, whose layout was reverted.

4  Exit criteria
----------------

Exit criterion 1, the clean rebuild: the two record runs and the two release
runs above, all SIGNOFF PASS, and every own check passed on the same
layouts.

Exit criterion 2, the bench evidence: ``make exit-evidence`` collected the
lines below from the top's sign-off run (the RTL of both levels, and the
top's synthesized and final netlists with the tiles from RTL, three random
starts and all ones each) and from ``make exit-bench-final`` (the final
netlists of both levels together, from an unknown start). All 60 runs
ended BENCH PASS, and the bench fails a run if any tile differs from
tile 0::

    figure                  limit       set 1       set 2       set 3       set 4
    adc_latency_cycles      <= 24          19          19          19          19
    sync_latency_cycles      <= 4           4           4           4           4
    run_latency_cycles       <= 4           4           4           4           4
    hop_mismatched_words     <= 0           0           0           0           0

    latency (set 4)
      FIGURE adc_latency_cycles 19
      FIGURE sync_latency_cycles 4
      BENCH PASS
    stops (set 4)
      run latency: stop 4, resume 4
      FIGURE run_latency_cycles 4
      BENCH PASS

The ``hop_mismatched_words`` lines come from the ``workload``, ``pause``,
``hop`` and ``hop_runlow`` runs of each set. The record file
(``build/signoff/exit_evidence.txt``) also holds the command line of every
run. The sign-off run read 21 RTL,
bench and design files, all equal to the checkout of ``b834c36``.

Exit criterion 3, the idle-to-full-load power ratio: ``check-idle-power``
simulated the routed netlists of both levels on three top bench runs and
computed standard-cell power at TT with every pin annotated, over cycles
1,559 to 2,559 of each::

    case            cycles   internal mW  switching mW  leakage mW   clock mW   total mW  annotated
    full      1559 to 2559       175.177       119.072       1.146     32.472    295.395     100.0%
    idle      1559 to 2559         6.884         2.920       1.143      5.483     10.947     100.0%
    runlow    1559 to 2559         6.885         2.920       1.916      5.483     11.721     100.0%
    ratio idle      3.71% of full load over cycles 1559 to 2559 (+test=idle)
    ratio runlow    3.97% of full load over cycles 1559 to 2559 (+test=runlow, stopped from cycle 1496)
    larger ratio 3.97% (runlow), limit 15%

``workload`` gives the full load. ``idle`` holds run low from power-up, so
the datapath registers are unknown. ``runlow`` runs the workload until every
pipeline holds data and drops run on a delivered word at cycle 1,493, so
the datapath stops from cycle 1,496 while the ADC words keep changing. The
frozen real data leaks more than the unknown state, which the larger ratio
covers.

``make release-handoff`` then collected the hand-off with a manifest that
names both release runs (18 views, none missing). Because the clone of the
release run was new, the GDS stream rule, which follows file dates, streamed
both GDS files again from the same DEF, so the manifest marks the two GDS
views as differing from the files that the sign-off runs read. Their DEF,
netlists, SPEF and views are those of the runs.

5  Not checked
--------------

DRC ran on 282 of the top's 1,408 windows and on the tile's own draw, and
LVS traced metal to the cell pins without extracting devices, as the
sign-off command does for this kit. The top's timing in the sign-off
command reads each tile from its Liberty view, so flat timing is the
project's own check. The tile's IR drop inside the top was not analysed
with the top's grid; the two shares add. The ``axi``, ``resets`` and
``meeting`` runs of the top bench did not run on the final netlists of both
levels together. The layout of the attempt at ``0129a6b`` was not signed
off and is not part of the release.

.. image:: r14_top_final.png
   :width: 600
