r12  Top clock entry, hold cells and the ADC input window
=========================================================

1  Run
------

Run r10 signed off the ADC inputs at +0.3 ps setup (SS) and +2.8 ps hold
(FF), a window that a routed ECO had tuned by taking hold cells out. The
top held about 3,930 hold cells, a fifth of its own cells (design review,
findings L2 and L3). This run is a sequence of attempts on the top, each
built from its floorplan in the working tree with the sign-off command's
``slack`` and ``clocks`` checks run on the result (``--only``, one folder
each). Attempts a to c used the tile of run r10, attempts d and e the tile
of run r11. The layout tool ran at four threads.

2  Where the window went
------------------------

The port budgets count from the register nearest the mean clock arrival,
and OpenSTA gives an input path no reconvergence credit against that
reference. In r10 the reference register in the west block was reached at
614 ps (late) and the ADC ingress registers at 552 ps (early) at SS, both
about 583 ps nominal, so the 5% derates took 62 ps of the setup window::

    0.6141 ^ u_register_file.phase[4][7]$_DFF_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.5880    1.2021 v input external delay
    1.4560 ^ u_ingress.g_adc[3].word[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.0003   slack (MET)

The insertion delay of the top's registers is set by the latest group,
which the trunk script pads every group to. The trunk ran from the west
edge to the array's middle in four hops before it split, so the farthest
tile was 669 um from the root.

3  Attempts
-----------

a. ``clk`` moved to the south edge between the ADC buses, and the trunk rises
   up the middle channel to the spine before it splits. The target
   insertion at the first balancing round fell from 618.3 to 527.2 ps and
   the tiles' pin arrival from about 561 to 455 ps. The ADC window widened
   from 3.1 to 11.0 ps (setup +2.6 ps at SS, hold +8.4 ps at FF). Hold from
   ``axi_aclk`` into ``clk`` then missed at FF by 5.0 ps on 19 ends, because
   the ``axi_aclk`` tree is mostly pad buffers that are fast at FF, while
   sign-off read the ``clk`` trunk's wires 10 ps slower than the layout's
   extraction::

       fail hold/func/FF: -0.005021 ns (at least 0), u_axi_slave.read_channel[0]$_DFFE_PP_/QN
            to u_register_file.read_source[7]$_DFF_P_/D; 19 of 8915 endpoints miss

b. A guard of 15 ps on hold from ``axi_aclk`` into ``clk`` at global route.
   The crossing met, but an ADC input missed setup by 1.1 ps and three
   spine links between two clock branches missed hold at FF by up to 2.6 ps,
   which the layout tool read 9 ps better.

c. The hold cells were classed by path (``make report-hold-cells``). Of the
   1,461 cells that global route added in r10, 1,423 padded ends that
   already met the margin, to 45 to 55 ps, which is the layout tool's
   default. The repair now pads only ends below its margin, and that margin
   went from 6 to 12 ps at the top, because sign-off reads paths between
   clock branches up to 9 ps worse than the layout's extraction. The input
   guard went from 20 to 14 ps and the crossing guard to 9 ps, so that the
   sums stay as before, and the ECO aims setup at 12 ps. Sign-off slack
   passed at +27.9 ps setup (SS) and +6.1 ps hold (FF), the ADC inputs at
   +27.9 and +7.3 ps.

d. The tile of run r11 (smaller die, so the top's outline is 634.7 x
   211.4 um). The ADC inputs missed setup by 13.3 ps on 51 ends, where the
   layout tool read +11 ps. With SS and FF in one session, the layout tool
   took a reference register that was 22 ps early against the SS mean,
   since it chose the register nearest the mean at both corners together,
   while sign-off loads one corner at a time and takes one on the SS mean::

       layout tool  480.78 ^ u_broadcast_east.g_adc[1].word[17]$_DFF_P_/CLK
       sign-off     505.0  ^ g_tile[4].u_source_select.selected[39]$_DFF_P_/CLK

e. The ECO runs in two sessions with one corner each, as sign-off does: the
   SS session lists the ends under 12 ps with their hold cells, and the FF
   session decides which can go while hold keeps 5 ps at both corners. Its
   SS session then read the worst ADC input at +1.9 ps, as sign-off did.
   That end kept its last hold cell of 30 ps at SS, because taking it out
   would leave 4.5 ps of hold, under the margin. A cell now also goes where
   the smaller of setup and hold grows without it, which took the worst
   setup to +3.8 ps.

4  Results
----------

The figures of each attempt are listed below. Setup is at SS and hold at
FF, from the sign-off command's extraction. Hold cells are those of the
final top.

=========  ==========  ==========  ==========  ==========  ==========  ============
Attempt    Target      Setup       Hold        ADC setup   ADC hold    Hold cells
           (GR, SS)
=========  ==========  ==========  ==========  ==========  ==========  ============
r10        618.3 ps    +0.3 ps     +2.8 ps     +0.3 ps     +2.8 ps     3,930
a          527.2 ps    +0.3 ps     -5.0 ps     +2.6 ps     +8.4 ps     3,324
b          527.2 ps    -1.1 ps     -2.6 ps     -1.1 ps     +13.3 ps    not counted
c          527.2 ps    +27.9 ps    +6.1 ps     +27.9 ps    +7.3 ps     2,619
d          510.4 ps    -13.3 ps    pass        -13.3 ps    pass        2,985
e          510.4 ps    +3.8 ps     +6.2 ps     +3.8 ps     +16.4 ps    2,860
=========  ==========  ==========  ==========  ==========  ==========  ============

The hold cells of attempt c against r10, by the class of path that they
serve, are listed below (``make report-hold-cells``).

==========================  ================  ================  ================
Class                       Tree stage        Global route      Final
                            (r10 / c)         (r10 / c)         (r10 / c)
==========================  ================  ================  ================
ADC inputs                  675 / 645         976 / 876         913 / 836
``clk``/``axi_aclk``        506 / 362         583 / 454         594 / 455
Scan links                  548 / 690         911 / 815         911 / 815
Other functional paths      383 / 382         1,523 / 514       1,512 / 513
All                         2,112 / 2,079     3,993 / 2,659     3,930 / 2,619
==========================  ================  ================  ================

Attempt e is the layout of the release run's flow (commit ``0c131fd``),
whose whole sign-off is recorded in run r14.

The remaining scan cells lie mostly on links between two clock branches of
the top (638 of 815), because the stitch walks to the nearest flop without
regard to the tree, and the crossing cells on the AXI command fields and
read data, which the request and acknowledge handshake holds stable. Both
are left as they are: stitching by branch changes the chains and their
checks, and a hold exception on the crossing needs a proof of its own.
