r01  Tile, first synthesis and placement at 904.22 ps
======================================================

1  Run
------

The tile was built from a clean clone of commit ``80783ec`` with ``make
tile-place tile-equivalence`` and the default of four threads, as CI builds it.
The flow ran synthesis with LVT first and SLVT allowed, the floorplan at 52%,
the scan swap, timing-driven global placement with repair, legalization and
scan stitching. Clocks are ideal at this stage, so hold, the clock tree and
routing are not judged.

2  Result
---------

The figures below are taken from the run's reports.

=============================  ==================================
Figure                         Value
=============================  ==================================
Cells after synthesis          23,597 (4,276 registers)
Cell area after synthesis      3,305 um2
Outline (die)                  72.90 x 98.28 um, height to width 1.35
Utilization                    52% at the floorplan, 53% placed
Cells placed                   23,925, without taps
SLVT share                     15.2% synthesized, 19.2% placed (cap 28%)
WNS and TNS at SS              +16.0 ps, 0 ps
Scan chains                    4 of 1,069 flops, no lockup latch
Equivalence, placed netlist    proved against the RTL, scan_en held 0
=============================  ==================================

The worst path runs from ``u_hb1_i.odd_0[11]`` to ``u_hb1_i.acc_1[30]``, about
30 cells through a full-adder tree and the 32-bit carry of HB1's lane sum::

    u_hb1_i.odd_0[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)        52.0    52.0
    _27936_/CON (FAx1_ASAP7_75t_SL)                            41.2   111.0
    ...
    u_hb1_i.acc_1[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                  831.8
    library setup time                                        -29.5   847.7
    slack (MET)                                                        16.0

The next endpoints are further ``acc_1`` bits of HB1, the NCO's interpolation
(``stage3_*_magnitude[10]``), the mixer's first stage and HB2's partial sums,
all within 30 ps of the worst.

3  Decision
-----------

The placed tile meets the period with the 5% derate and 27 ps of uncertainty,
so the RTL pipeline stays as specified. The margin is small for a design with
ideal clocks. If the clock tree and extraction take more than 16 ps from the
HB1 lane sum, its accumulation can be split over two of its three stages
without a change of latency, and that is the first RTL change to make.

4  Not checked
--------------

Hold, clock skew, routing, extracted timing, IR drop and power were not run.

.. image:: r01_tile_place.png
   :width: 300
