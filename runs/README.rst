Runs
====

1  Table
--------

Every run that decided something is listed below with its record. Clocks are
ideal before the clock tree, so hold is not timed there, and overflow and DRC
count only once a level is routed. WNS and TNS are setup figures at SS with the
5% derate and 27 ps of uncertainty. Area is the placed cell area with the
level's utilization.

=====  =====  =======  ====================  ========  ========  ======  ========  ===  ==================================
Run    Level  Commit   Stage reached         WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Area (um2)
=====  =====  =======  ====================  ========  ========  ======  ========  ===  ==================================
r01    tile   80783ec  placement, legalized  +16.0     0         --      --        --   3,712 (53% of the core)
r02a   top    92f4f27  placement, legalized  -35.5     -72.0     --      --        --   2,534 in own regions (66.6%)
r02b   top    98229a8  placement, legalized  +251.1    0         --      --        --   2,480 in own regions (65.2%)
r03    both   98229a8  cell count decision   --        --        --      --        --   --
r04    tile   945d7d3  routed, sign-off      +16.7     0         +7.2    0         0    3,795 (54%)
r05    top    00a4e42  global route          +7.5      0         -125.8  0         --   3,468 own cells, tiles aside
r06    tile   00a4e42  whole sign-off        +16.7     0         +7.2    0         0    3,763 (54.4%)
r07    top    d689be1  final, GDS, sign-off  +33.0     0         +0.8    0         0    3,625 own cells, tiles aside
r08    tile   fc8041a  SIGNOFF PASS          +16.7     0         +7.2    0         0    3,763 (54.4%)
r09    both   24ae442  final, IR and DRC     +5.5      0         +8.0    0         0    3,608 own cells, tiles aside
r10    both   b894109  SIGNOFF PASS, both    +0.3      0         +2.8    0         0    3,215 own cells; tile 3,757 (54.3%)
r11    tile   3c0b928  final, some checks    +14.8     0         +4.4    0         --   3,360 (55%)
r12    top    0c131fd  final, slack checks   +3.8      0         +6.2    0         --   --
r13    top    b894109  IR at eight pitches   --        --        --      --        --   --
r14    both   b834c36  SIGNOFF PASS, both,   +10.4     0         +4.7    0         0    3,168 own cells; tile 3,317 (54.3%)
                       and release bars
r15    both   bc5ec30  SIGNOFF PASS, both,   +10.4     0         +4.7    0         0    3,168 own cells; tile 3,317 (54.3%)
                       release bars, views
r16    both   61e3c15  SIGNOFF PASS, both,   +18.5     0         +5.4    0         0    3,117 own cells; tile 3,317 (54.3%)
                       release bars, clock
r17    both   4d4fba6  SIGNOFF PASS, both,   +16.0     0         +4.7    0         0    3,214 own cells; tile 3,317 (54.3%)
                       release bars, ECO
r18    both   24486e1  tile PASS, top FAIL   +16.8     0         +6.5    0         5    2,735 own cells; tile 3,291 (53.9%)
                       (slew, routing, DRC)
r19    both   2b0c41f  tile PASS, top FAIL   --        --        --      0         2    --
                       (LVS, DRC)
r20    both   cd29117  SIGNOFF PASS, both,   +12.3     0         +6.7    0         0    2,738 own cells; tile 3,291 (53.9%)
                       release bars
r21    both   ff171a9  SIGNOFF PASS, both,   +16.6     0         +6.7    0         0    2,738 own cells; tile 3,291 (53.9%)
                       no release
r22    both   ef8b869  SIGNOFF PASS, both,   +18.7     0         +1.4    0         0    2,746 own cells; tile 3,291 (53.9%)
                       hold under target
r23    both   60d59ad  SIGNOFF PASS, both,   +38.2     0         +6.4    0         0    2,727 own cells; tile 3,291 (53.9%)
                       release bars
=====  =====  =======  ====================  ========  ========  ======  ========  ===  ==================================

Run r02a is commit ``92f4f27`` with the scan inputs' func budget set back to
its first value, as its record explains. Runs r04, r07 and r09 were made on
working trees, which became commits ``945d7d3``, ``1aaf840`` and ``24ae442``.
Hold is at FF, at the sign-off run where there is one. ``signoff.csv`` is written by the sign-off command's ``--record``
(runs r14 and r15, both levels, with the same rows, run r16, which
changed the top's rows, and run r17, which added the rows of the ECO'd top,
``ddc_top-eco``) and holds the figures that later runs are held to.
Runs r18 and r19 made no record commit; run r20's record commit ``536e90c``
wrote both levels' rows, the top's as ``ddc_top`` again. Runs r21 and r22 made
no record commit; run r23's record commit ``af8f825`` wrote both levels'
rows again. Run r18's DRC
column counts sign-off's four routing markers and one DRC marker, run
r19's its two DRC markers (its build was lost before its slack was read),
and the areas of r18 and r20 to r23 are sign-off's cell area of the top's
own cells.
Setup in rows r09, r10, r12, r14, r15, r16, r17, r18 and r20 to r23 is the top's (in r17 the ECO'd top's); r09's is the layout
tool's own extraction and the others' the sign-off command's, and their
areas are the layout tool's design area less the tiles (r09) and
sign-off's cell area (r10, r14, r15, r16, r17). Run r13 ran the IR check alone, on the
layout of r10. Run r14's tile was built and recorded at ``37ef171``, and its
top at ``b834c36`` in the same clone (see its record).

2  Records
----------

The records are listed below.

=================================  ============================================
Record                             Subject
=================================  ============================================
`r01_tile_first_place.rst`_        first tile placement at 904.22 ps
`r02_top_first_place.rst`_         first top placement, scan input budget
`r03_tile_count.rst`_              number of tiles from the first counts
`r04_tile_route.rst`_              tile clock tree, routing, GDS, first sign-off
`r05_top_route.rst`_               top clock trunk, global route, pin access
`r06_tile_signoff.rst`_            tile's whole sign-off from a clean clone
`r07_top_final.rst`_               top detailed route, GDS and first sign-off
`r08_tile_signoff_pass.rst`_       tile's whole sign-off passed
`r09_top_power_plan.rst`_          top's supply grid, tile straps, routed ECO
`r10_signoff_clean.rst`_           make signoff from a clean checkout, both passed
`r11_hb3_polyphase.rst`_           HB3 as a two-branch polyphase decimator
`r12_top_clock_hold.rst`_          clock entry, hold cells and the ADC window
`r13_feed_pitch.rst`_              bump pitch of the top's feed points
`r14_release.rst`_                 release 1.0: make signoff, release bars,
                                   exit criteria
`r15_release.rst`_                 release 1.0.1: one release procedure, view
                                   checks, stream repeat
`r16_release.rst`_                 release 1.1: the top's clock structure,
                                   branch-wise scan stitching, hold recovery,
                                   views on sign-off's extraction
`r17_release.rst`_                 release 1.2: the channel stop as a
                                   functional ECO on release 1.1's routed top
`r18_release.rst`_                 release 1.3, not signed off: the channel
                                   stop in the source, repairs on failing
                                   cones, power recovery, final repair on
                                   sign-off's extraction
`r19_release.rst`_                 release 1.3, second whole run, not signed
                                   off: the top's LVS short and DRC markers
                                   where its router ran along a tile's edge
                                   band
`r20_release.rst`_                 release 1.3, signed off: the abstracts'
                                   pin stubs and edge band closed; flat setup
                                   on the delivered files missed
`r21_flat_setup.rst`_              after release 1.3: the top's final setup
                                   margin for flat timing on the delivered
                                   files, no release
`r22_source_hold.rst`_             source copies on the half's run, the
                                   crossing's hold check restored; the top's
                                   hold at FF under target, no release
`r23_release.rst`_                 release 1.3.1, signed off: the repairs'
                                   port budgets from sign-off's reference
=================================  ============================================

.. _r01_tile_first_place.rst: r01_tile_first_place.rst
.. _r02_top_first_place.rst: r02_top_first_place.rst
.. _r03_tile_count.rst: r03_tile_count.rst
.. _r04_tile_route.rst: r04_tile_route.rst
.. _r05_top_route.rst: r05_top_route.rst
.. _r06_tile_signoff.rst: r06_tile_signoff.rst
.. _r07_top_final.rst: r07_top_final.rst
.. _r08_tile_signoff_pass.rst: r08_tile_signoff_pass.rst
.. _r09_top_power_plan.rst: r09_top_power_plan.rst
.. _r10_signoff_clean.rst: r10_signoff_clean.rst
.. _r11_hb3_polyphase.rst: r11_hb3_polyphase.rst
.. _r12_top_clock_hold.rst: r12_top_clock_hold.rst
.. _r13_feed_pitch.rst: r13_feed_pitch.rst
.. _r14_release.rst: r14_release.rst
.. _r15_release.rst: r15_release.rst
.. _r16_release.rst: r16_release.rst
.. _r17_release.rst: r17_release.rst
.. _r18_release.rst: r18_release.rst
.. _r19_release.rst: r19_release.rst
.. _r20_release.rst: r20_release.rst
.. _r21_flat_setup.rst: r21_flat_setup.rst
.. _r22_source_hold.rst: r22_source_hold.rst
.. _r23_release.rst: r23_release.rst
