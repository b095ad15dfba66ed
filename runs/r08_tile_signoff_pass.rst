r08  Tile, whole sign-off passed
=================================

1  Run
------

A whole sign-off of the tile ran in the working tree after commit
``5cefd0e`` had committed the record figures of run r06 and removed the
stale pending row. The layout was the routed tile of run r04, the same DEF
and GDS that run r07's top read. Every input of the run that is a project
file (RTL, bench, constraints, configurations) equals its state at commit
``fc8041a``, checked by the hashes that the run's report keeps.

2  Verdict
----------

The run ended with the verdict below::

    SIGNOFF PASS ddc_tile

The figures lie within the record's 2%, with setup +16.7 ps at SS, hold
+7.2 ps at FF, 22.6 mW on the workload, 0.22% static drop and 10.7 ps of
clock skew. Coverage reached 100% of lines and branches after the bench
changes of commit ``7208976``, and 29 of 30 mutants and 20 of 20 in
control logic were caught.

3  Not checked
--------------

The limits of run r06's section 4 hold here too: DRC ran on a draw of the
die's windows, LVS traced metal to the cell pins without device extraction,
and part of the RTL check rests on random cycles. The tile's pass does not
sign the design off, because the top has not passed.
