r05  Top, clock trunk and global route
=======================================

1  Run
------

The working tree on commit ``00a4e42``, with the top's clock tree and route
settings added, placed the top again with the tile's views from its final
database (run r04), and took it through the clock tree stage with the new spine trunk
and through global route with repair at SS and FF. The layout tool ran at
four threads. Placement took under a minute, the clock tree stage 1.2
minutes and global route 1.5 minutes. Detailed routing stopped at pin
access, so no final database, GDS or sign-off run exists for this run.

The clock tree is built by the top's own script. The trunk enters at the
west ``clk`` pin at spine height, runs in repeated hops of at most 90 um to
the middle of the array, and is then split in halves down to one buffer at
each of the eight columns, so every column sees the same wire and buffer
count. Each tile pin gets a tap beside it. The top's registers and clock
gates hang from a register branch of each column, in one group for each
band (south strip, spine with the west block, north strip) and kind
(register or gate). The tree builder makes the leaves below the group roots
and below every gate. Each group is then padded in whole buffers to the
latest group, which counts a tile as its pin arrival plus the insertion
delay of its SS timing view. ``axi_aclk`` has its own root beside its port
and is padded to the same target. The trunk nets carry a rule of double
width and spacing on M6 and M7.

The groups came out of the padding as below (SS, placement parasitics)::

    round 1: target 585.0 ps
      axi                        101 sinks    92.2 ps
    round 4: target 585.0 ps
      north_gate_4                64 sinks   575.1 ps
      spine_flop_0              1481 sinks   588.8 ps
      axi                        101 sinks   605.5 ps
      south_flop_3                 1 sinks   620.7 ps

2  Result
---------

The figures at each stage are listed below. Setup is the worst at SS, hold
the worst at SS or FF, with the 5% derates and the 27 ps and 8 ps
uncertainties. Area is the top's own cell area, without the sixteen tiles
(114,634 um2).

==========================  ========  ========  =========  ========  =====  ==========
Stage                       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
==========================  ========  ========  =========  ========  =====  ==========
Placement, ideal clocks     +195.4    0         --         --        --     3,085
Clock tree and repair       +1.8      0         -130.3     --        --     3,465
Global route and repair     +7.5      0         -125.8     0         --     3,468
Detailed route              --        --        --         --        --     stopped
==========================  ========  ========  =========  ========  =====  ==========

The trunk has 21 buffers and the leaves 477, with 113 pad buffers. At
global route the tile pins see 425 to 456 ps at SS, so the trunk's own
skew across the sixteen tiles is 31 ps. Global routing used 9% of the
resources and left no overflow::

    Total          9291056        839216            9.03%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (468.5, 110.6) (470.8, 112.9) um: 89% of what detailed routing can fill; 0.0% of the die is above 100%.

3  Failures
-----------

Detailed routing stopped before its first pass::

    [ERROR DRT-0073] No access point for g_tile\[9\].u_tile/out_data[1] (ddc_tile). 896 pins have none

The 896 pins are all 56 M3 pins of each tile. The tile's abstract covers M3
and M4 up to the pin edge with its obstruction, so the router finds no way
into an M3 pin. A scratch copy of the abstract with the M3 and M4
obstruction kept 0.8 um back from that edge passed pin access, which points
the fix at the tile's abstract: the pin edge must stay open on M3 and M4, or
all pins move to M5. The scratch copy was not used for the layout, because
the tile's real wiring may lie in that band.

Hold misses by up to 130 ps on the ADC inputs of the ingress registers. The
port budgets count from the mean register arrival, which is about 590 ps at
SS, so the 5% derates open some 60 ps between the early reference and the
late capture clock, and the south groups are 30 ps later than the mean.
Hold repair then ran out of rows beside the ADC cluster (RSZ-9913). The
groups were also balanced on placement parasitics, and at global route
some spine registers arrive well after the tiles, so the padding must be
repeated on routed parasitics.

4  Not checked
--------------

Detailed routing, antennas, fill, the final DEF, netlist and GDS, and the
whole sign-off of the top were not run. Skew across the boundary was not
measured by flat timing.

.. image:: r05_top_route.png
   :width: 600
