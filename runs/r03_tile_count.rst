r03  Number of tiles from the first cell counts
================================================

1  Rule
-------

``NUM_TILES`` is chosen between 12 and 16 so that the placed total of tiles and
the top's own cells, with the growth from the clock tree and hold repair
estimated, lies nearest 480,000 cells. Counts below leave out tap and filler
cells, which carry no logic.

2  Counts
---------

The counts come from the first synthesis and placement of each level (run r01
for the tile, run r02b for the top).

===========================  ==============  ==============
Level                        Synthesized     Placed
===========================  ==============  ==============
Tile                         23,597          23,925
Top, own cells (16 tiles)    11,650          14,812
===========================  ==============  ==============

The tree and hold repair are estimated at 10 to 15% of the placed count, from
the 8 to 24% cell-area growth between scan netlist and routing that is usual
on this kit when timing is met.

===========  ================================  ========================
Tiles        Placed total, before the tree     Estimate after the tree
===========  ================================  ========================
16           397,600                           437,000 to 457,000
15           373,700                           411,000 to 430,000
14           349,800                           385,000 to 402,000
===========  ================================  ========================

3  Decision
-----------

Sixteen tiles come nearest 480,000, so ``NUM_TILES`` stays at its planned value
of 16 and the architecture is unchanged. The total is below the estimate of
480,000 because the tile synthesized to 23,600 cells against the planned
29,000, with its function complete. No logic is added to reach the estimate.
The counts are taken again after the clock tree of the first full pass.
