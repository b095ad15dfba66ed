r13  Feed pitch of the top's bump grid
======================================

1  Run
------

The integration notes asked the transceiver for VDD and VSS bumps of 16 um
on a 48-um grid per rail, the pitch of the trials of run r09, and said that
no coarser pitch had been run with the final grid (design review, finding
L6). The sign-off IR check ran alone on the final top of run r10, unchanged,
with the feed points of a bump grid at each of eight pitches. For each pitch
``scripts/feed_points.py --pitch P --pad 16`` wrote
``signoff/ddc_top_power.toml`` from the final DEF, and
``signoff run signoff/ddc_top.toml --only ir -j 2 --out build/ir_pP`` ran,
two at a time. ``--only ir`` brings in the export, parasitics, activity and
power that the check needs, so every run computed the top's power again
(0.383 W, as in r10). Each run took 11 to 14 minutes. The VDD bumps lie on a
square grid placed symmetrically about the die centre, the VSS bumps on the
same grid moved by half a pitch in x and y, and each bump is centred on the
nearest M9 strap of its net.

2  Results
----------

The drops and the worst points are listed below, against the top's 2.5%
share of 0.7 V. The 48-um run reproduces run r10 exactly.

=========  =======  ===============================  ===============================  =======
Pitch      Bumps    VDD drop, worst point            VSS drop, worst point            Verdict
(um)       a rail
=========  =======  ===============================  ===============================  =======
48         70       1.44%, spine clock buffer         1.94%, spine clock buffer         pass
52         52       1.49%, ADC ingress flop           1.95%, spine clock buffer         pass
56         48       1.54%, spine clock buffer         2.02%, spine clock buffer         pass
60         44       1.98%, ``g_tile[14]``             2.13%, spine clock buffer         pass
62         44       1.81%, ``g_tile[14]``             2.14%, spine clock buffer         pass
64         30       1.82%, ``g_tile[0]``              2.59%, ``g_tile[15]``             fail
96         14       4.27%, ``g_tile[14]``             4.33%, north edge clock buffer    fail
144        10       6.25%, ``g_tile[15]``             6.07%, spine repeater             fail
=========  =======  ===============================  ===============================  =======

192 um was not run, because 144 um failed. Lines from the reports::

    60 um   PASS  ir           2 of 2 items passed, 662 s
            drop/VDD: 1.981 % (at most 2.5), 13.9 mV at g_tile[14].u_tile (631.568, 56.43)
            drop/VSS: 2.1283 % (at most 2.5), 14.9 mV at clkbuf_leaf_2_u_broadcast_west__201_ (374.436, 112.32)
    64 um   FAIL  ir           1 of 2 items passed, 710 s
            fail drop/VSS: 2.5877 % (at most 2.5), 18.1 mV at g_tile[15].u_tile (631.184, 166.71)
    144 um  FAIL  ir           0 of 2 items passed, 713 s
            fail drop/VDD: 6.2491 % (at most 2.5), 43.7 mV at g_tile[15].u_tile (631.568, 166.71)

3  Cause
--------

Sign-off loads each tile as one block: the tile's own-run power is attached
to one node on each of the tile's M5 supply straps, on its middle row. The
drop at the tiles therefore depends on how far the bump rows lie from the
two middle rows of the tile array. The die's height fits at least four rows
of each rail only up to a pitch of about 64 um. Up to 56 um the worst points
stay in the spine's clock buffers and move by 0.1 point. At 64 um each rail
keeps three rows, and VSS exceeds the share at the north-east tile. At 96 um
and above two rows or fewer per rail remain.

4  Decision
-----------

The bump pitch becomes 60 um (``BUMP_PITCH`` in the sign-off make include),
and the feed points are generated at that pitch. The grid must keep a tenth
of the share (0.25 point) in hand, because static drop scales with the load
current and the sign-off power leaves out glitches. 60 um keeps 0.37 point
on VSS and 0.52 point on VDD. 62 um passes with nearly the same figures, but
its outer rows lie 3 um from the die edge, so a shift of the grid by that
much would lose a row and give the 64-um case. The plan's pitch of about
150 um does not meet the share with the final grid.

5  Not checked
--------------

Only the ``ir`` check ran, and it was not recorded. No shifted grid was run,
so the placement margin of the 60-um grid rests on geometry. Pitches of 58,
61 and 63 um were not run. The sign-off IR run writes no picture, only the
voltage and current files, and the drop maps that were drawn from them for
this run are not part of the repository. The release run measures the drop
at 60 um on the rebuilt layout, whose tiles are smaller and draw less power:
1.67% on VDD and 2.05% on VSS (run r14).
