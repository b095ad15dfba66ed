r06  Tile, whole sign-off from a clean clone
=============================================

1  Run
------

A clean clone of commit ``00a4e42``, beside a copy of the locked limits, was
built with ``make tile-final`` at the default four threads and then signed off
whole with ``signoff run signoff/ddc_tile.toml --record``. The sign-off run took
about 14 minutes. The flow rebuilt the tile from the RTL with the figures of run r04.

2  Verdict
----------

Of the checks that apply, 27 passed and one failed::

    PASS  slack        30 of 30 items passed, 149 s
    PASS  drc          3 of 3 items passed, 798 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  ir           2 of 2 items passed, 756 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ddc_tile:record: remove the row
    SIGNOFF FAIL ddc_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The only failure is the pending row of the record check, which the run itself
made stale by writing ``runs/signoff.csv``. Commit ``5cefd0e`` commits that
file and removes the row. A whole run of that commit has not been made yet,
so the tile is not yet shown signed off.

3  Figures
----------

The run's main figures are listed below.

===============================  =====================================
Figure                           Value
===============================  =====================================
Setup slack, func, SS/TT/FF      +16.7, +58.4, +78.1 ps
Hold slack, func, SS/TT/FF       +19.8, +11.4, +7.2 ps
Clock arrival, SS/TT/FF          167, 125, 101 ps (mean at the registers)
Clock skew, port skew, slew      10.7 ps, 4.6 ps, 34.0 ps at TT
Cells, cell area                 24,763 placed, 3,763 um2, 54.4% of the core
Power on the workload            22.6 mW (2.4 mW in the clock)
Static IR drop                   0.22% (1.56 mV), limit 0.5%
Coverage                         97.1% of lines, 97.4% of branches
Mutants                          29 of 30, 20 of 20 in control logic
Router and DRC violations        0, 0
===============================  =====================================

4  Not checked
--------------

The command's notes say what it left out. The DRC deck ran on 36 of the die's
80 windows, and 11,001 markers in nine rules that stock ASAP7 blocks also
break were not judged. ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins and no device was extracted. In the RTL check 770
of 12,861 compare points rest on 20,000 random cycles instead of a proof. The
shift mode was not searched for crossings, and the workload's power leaves
out glitches. The IR drop was computed with every M5 supply pin as an ideal
source.
