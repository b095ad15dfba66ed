r02  Top, first placement and the scan input budget
=====================================================

1  Runs
-------

Both runs place the top partition with sixteen copies of the tile's placed
views (LEF and SS Liberty, built by the same clean clone), with four threads.
Run r02a is commit ``92f4f27`` with the func-mode budget of the ``scan_in``
ports set back to 452 ps, the value before commit ``f7af2a5``. Run r02b is
commit ``98229a8`` as committed, built by a CI rehearsal in a clean clone with
an empty home folder, in which every CI step passed.

2  Cause
--------

Run r02a missed the period on three endpoints only, all of them the first
scan input of an east tile::

    g_tile[14].u_tile/scan_in[0] (ddc_tile)  848.9  884.4  -35.5 (VIOLATED)
    g_tile[15].u_tile/scan_in[0] (ddc_tile)  849.0  882.8  -33.8 (VIOLATED)
    g_tile[10].u_tile/scan_in[0] (ddc_tile)  846.7  849.4   -2.7 (VIOLATED)

Each path starts at a ``scan_in`` port on the west edge with 452 ps of input
delay and crosses about 600 um of the spine through eleven repeaters (432 ps).
In func mode ``scan_en`` is held at 0, so the scan multiplexers ignore
``scan_in`` and these paths carry no data. The constraints had given the scan
inputs the ADC's share of the period for want of a better figure.

3  Fix
------

The func-mode budget of ``scan_in`` and ``scan_out`` is now 10% of the period
(90 ps), with the reason written above it in the constraints. Shift mode keeps
3 ns at 10 ns. No path was cut and no other budget changed.

4  Result
---------

The figures of both runs are listed below.

=============================  ==================  ==================
Figure                         r02a                r02b
=============================  ==================  ==================
WNS, TNS at SS                 -35.5 ps, -72.0 ps  +251.1 ps, 0 ps
Worst endpoint                 tile 14 scan_in[0]  ADC 2 ingress word[13]
Cells after synthesis          11,650              11,650
Cells placed (own logic)       16,141              14,812
SLVT share placed              2.4%                3.8%
Outline                        669.3 x 223.3 um    669.3 x 223.3 um
=============================  ==================  ==================

The outline is 3.0:1, with two rows of eight tiles (south R0, north MX), 8 um
channels and a 12 um spine. The top's own cells lie in four fenced regions
sized at the floorplan for 58%: the west block 57.9%, the spine band 54.0%,
the ADC cluster 52.4% and the north band 44.0%, whose logic is smaller than a
whole row of the band holds.

5  Placement mode
-----------------

An earlier working-tree run placed the top timing-driven. The placer then
buffered the spine's long nets while it placed (about 5,700 buffers) and
ended at -271 ps, against -41 ps for plain placement with the same repair
afterwards. The top is therefore placed plain, and the tile, whose nets are
short, timing-driven. That run was made before the flow was committed, so
its figures are not reproducible from a commit.

6  Not checked
--------------

Hold, the clock trunk, routing, extracted timing and IR drop were not run.

.. image:: r02_top_place.png
   :width: 600
