r18  Release 1.3: the channel stop in the source, repairs on failing cones, power recovery and the final repair on sign-off's extraction
=========================================================================================================================================

1  Run
------

The release procedure of the README ran on a clean clone of the design
commit ``24486e1`` with an empty build folder, the layout tool at eight
threads, and the lock beside the clone. ``make signoff`` rebuilt both levels
from the RTL, ran the sign-off command whole on the tile and then on the
top with ``--record``, collected the hand-off, ran the view checks, wrote the
manifest and ran the own checks. The tile gave SIGNOFF PASS; the top gave
SIGNOFF FAIL on three checks (section 2), so no record commit was made and
``make release`` did not run. Release 1.2 stays the signed-off hand-off.

The cause of the top's ``electrical`` failure is mended in ``72902a8``
(section 2.2) and was checked with ``--only`` runs on a development build of
that flow, not in a whole run. The ``routing`` and ``drc`` markers are open.

2  Verdicts
-----------

``make signoff`` at ``24486e1``::

    commit 24486e12cf30c266917a6792e506884070fc25bd
    tree clean
    signoff-tile                  1243 s  passed SIGNOFF PASS ddc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-top                   3742 s  FAILED SIGNOFF FAIL ddc_top (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    handoff                        994 s  passed 
    check-stream-repeat            964 s  passed 
    check-lef-views                  3 s  passed 
    check-sdc-views                 14 s  passed 
    check-liberty-views             23 s  passed 
    handoff-manifest                 1 s  FAILED 
    check-floorplan-tile             3 s  passed 
    check-floorplan-top              3 s  passed 
    check-utilization-final       1147 s  passed

The run was stopped after ``check-utilization-final`` had passed: from the ``handoff`` step on, each step that named a
final layout as a prerequisite had make rebuild both levels' routed repair
stages (section 9), which took ``handoff`` 994 s, ``check-stream-repeat``
964 s and ``check-utilization-final`` 1,147 s, and the rest of the sequence
would not have ended within the session. The steps after it (scan, reset,
flat timing, idle power, the proof, the power breakdown, the hold cell
report, the final-netlist bench and its record) did not run in this run;
sections 4 and 7 give the breakdown and the hold cells from the same build,
run by hand with the project's scripts. The manifest failed only on the
top's verdict (``FAIL  ddc_top sign-off run: SIGNOFF FAIL``).

2.1  The tile
.............

SIGNOFF PASS, 27 checks passed: setup +11.5 ps at SS (``cfg_data[7]`` into
``u_ctrl``), hold +6.2 ps at FF, power 16.574 mW on the workload at TT,
utilization 53.9%, IR drop 0.18%, clock skew 15.8 ps, clock slew 33.7 ps.

2.2  The top
............

SIGNOFF FAIL: 26 checks passed; ``electrical``, ``routing`` and ``drc``
failed. Setup +16.8 ps at SS (``adc0_data[47]`` into the ingress), hold
+6.5 ps at FF, power 284.2 mW at TT (265.2 of it in the tiles), IR drop
1.66% VDD and 1.79% VSS, port skew 21.1 ps against 45.2, clock slew
33.9 ps. The failures, from the run's report::

    electrical slew/func/SS   57 pins over; worst g_tile[1].u_source_select._353_/A2 0.3337 ns (at most 0.32)
    electrical slew/shift/SS  57 pins over (the same pins)
    routing rules/Lef58EolKeepOut/M5  4: _0858_ and inst:g_tile[0].u_tile at 72.720 99.215 um,
                                      _0858_ and inst:g_tile[0].u_tile at 72.744 99.215 um,
                                      _0858_ and inst:g_tile[1].u_tile at 72.720 112.046 um and 1 more
    drc rule/V4.S.1-2-3  1 of 'Min. spacing between V4 : 33nm' at (95.82, 112.02) in ddc_top

*Slew.* The 57 pins are the loads of the source selects' decodes, each an
``AND2x2`` that synthesis gave 49 loads, and an enable of a source select's
clock gate. The design repair at global route found them over the limit
after the incremental route, but the layout tool took its repair back
("the rows have no places for its cells": the spine's region is full), and
no later stage looked at slew. ``72902a8`` adds a step to the final setup
repair that sizes up the driver of each net over its limit on sign-off's
extraction, one size at a time and without buffers. On a development build
of the same flow it sized up 4 drivers in the first pass, took the 53
violations that sign-off's extraction showed there to 0, and left setup at
+11.5 ps; sign-off's ``electrical``, ``slack`` and ``power`` checks passed on
the result (13, 36 and 4 items), and its routing check found the same four markers as run r18. A first try of the step with the
design repair in place of the sizing buffered every net into the tiles for
sharper edges (2,051 buffers) and took the top's own regions to 66.2%, over
the 64% target, so the step sizes drivers only.

*Routing and DRC.* The five markers lie where top routes reach tile pins on
the spine edge: net ``_0858_`` (``cfg_data[16]`` to tiles 0 and 1) ends on
M5 inside the tiles' 0.4-um pin at x = 72.72 to 72.74 um, with the wire's
end 20 nm short of the pin's outer edge, so that its end-of-line keep-out
reaches the tile's own shapes below the pin; a V4 at (95.82, 112.02) sits at
tile 1's edge. The layout tool's router reported no violation at any stage
(``route_drc.rpt`` and every repair's report are empty), so its rules and the
tile's abstract, which carries no cut shapes, do not see what the deck
sees. Releases 1.0.1 to 1.2 routed the same pins clean; which rule of the
abstract lets the router come this close is not yet found.

3  Method
---------

3.1  The channel stop in the source
...................................

Release 1.2's patches were applied to ``rtl/`` and ``tb/`` (``99c7030``),
so the top bench is the locked release 1.2 bench byte for byte, the design
file lists ``ddc_channel_stop.sv`` and the twelfth run ``stop``, and the
stimulus folder holds the fourteen files that the benches read. The ECO
stage, its patches, its configuration ``ddc_top-eco`` and its frozen table
left main (``1ca53c9``, ``89f7469``); tag ``v1.2`` keeps them. The top was
synthesized, placed and routed from the RTL like the tile.

The channel stop mutant that survived release 1.2's second draw is proved
equivalent by SymbiYosys (``a61ad70``): k-induction at depth 2 shows that a
running channel never holds an odd parity of missed edges, a miter of the
module against the mutant shows equal outputs from reset, and a third
proof shows the reset order that the first two assume on the control
logic and the register file. ``make check-stop-proof`` passed in 3 s, and
``make check-stop-proof-bad`` saw the invariant fail at step 4 on a copy
that counts the channel's run in place of the tile's.

3.2  Repairs before routing
...........................

Each of the three repairs before routing (placement, tree, global route)
first repairs the ends under its margin cell by cell. Where ends stay
failing, the stock repair, which sizes the whole design together, runs, and
every cell outside the fan-in cones of the failing ends gets its size back
(``flow/repair_ends.tcl``). The repeaters that the design repair puts on the
spine's and the strips' long nets, which belong to no region, are placed in
the band beside the region they stand in, at their own x, before
legalisation (``place_in_bands`` in ``flow/place.tcl``).

3.3  Power recovery
...................

A stage between global and detailed routing (``flow/recover.tcl``) takes
every SLVT cell to its LVT twin and then tries each cell at smaller sizes,
in order of falling slack, keeping a change where the cell's worst setup
slack at SS stays at or above the margin (tile 11 ps, top 25 ps), its hold
at FF does not fall under 6 ps or its value before, and no slew limit
breaks. After the changed cells are legalised and routed, every end that
fell under the margin gets the cells of its fan-in cone back, for at most
two rounds.

3.4  Final repair on sign-off's extraction
..........................................

The routed repairs of both levels read the SPEF that
``signoff run --only parasitics -D layout=STAGE`` writes of the stage's own
DEF, one corner loaded per session, in two passes: hold at FF
(``flow/eco_hold.tcl``, margin 6 ps), then setup at SS, first cell by cell
(``flow/eco_setup.tcl``, margin 11 ps) and then by taking hold cells out of
late paths where hold allows (``flow/eco_find.tcl``, ``flow/eco.tcl``). The
second pass reads a new extraction of the first pass's routed result. The
layout tool's own extraction no longer sets any repair.

3.5  The crossing
.................

Hold is not checked from the AXI slave's command fields into the register
file's copies (``76f0a04``), which the handshake keeps stable and the
register file's assertions ``write_fields_stable`` and
``read_fields_stable`` check in every run of the top bench on the RTL;
``make check-crossing-bad`` saw both fail (197 and 178 times) on a copy of
the slave whose fields follow the bus. The read-back data, requests,
acknowledges and flags keep their hold checks.

4  Where the power goes
-----------------------

``make report-power-breakdown`` (``scripts/power_breakdown.py``) reads a
level's sign-off power run (per-cell internal, switching and leakage power
on the sustained workload at TT, with sign-off's activity and extraction),
takes the clock network from the netlist by walking back from every
register, latch and clock gate clock pin through buffers, inverters and
clock gates, gives each numbered gate to the units whose registers its
output reaches, and fails if its sums differ from sign-off's figures by more
than 0.1% or if a line cannot be read. Sign-off counts each tile of the top
with the tile's own run, which the report also does.

4.1  Release 1.2 (run r17), before
..................................

Tile::

    power of ddc_tile from /var/cache/r17/build/signoff/ddc_tile, sign-off total 17.016 mW
    clock roots: clk

    by unit
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      NCO and its table                           4795     1.924      1.348    0.010    3.282   19.29
      mixer                                       3394     1.640      0.999    0.007    2.646   15.55
      HB1                                         3628     1.916      1.081    0.015    3.012   17.70
      HB2                                         2781     1.556      0.841    0.009    2.406   14.14
      HB3                                         6301     2.204      1.116    0.019    3.340   19.63
      tile control and run gates                   242     0.087      0.021    0.001    0.109    0.64
      input and output registers                   192     0.208      0.052    0.002    0.263    1.54
      clock tree                                   176     0.527      1.005    0.000    1.532    9.00
      hold buffers                                 294     0.048      0.013    0.000    0.062    0.37
      repair buffers                               417     0.057      0.218    0.002    0.277    1.63
      port buffers                                 127     0.032      0.053    0.002    0.086    0.51
      scan buffers and lockup latches                4     0.000      0.001    0.000    0.001    0.00
      fill, decap and tap                        26927     0.000      0.000    0.000    0.000    0.00
      logic reaching no register                     1     0.000      0.000    0.000    0.000    0.00
      total                                      49279    10.200      6.748    0.067   17.016  100.00

    numbered gates: 18065, given to units by their cones; 7 of them (0.007 mW) serve several units and are split by register count

    by class
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      clock network                                187     0.569      1.040    0.001    1.611    9.47
        tree buffers and inverters                 176     0.527      1.005    0.000    1.532    9.00
        clock gates                                 11     0.042      0.036    0.001    0.079    0.46
        other cells on clock nets                    0     0.000      0.000    0.000    0.000    0.00
      registers                                   3258     5.779      1.190    0.021    6.990   41.08
        flip-flops                                3258     5.779      1.190    0.021    6.990   41.08
        latches                                      0     0.000      0.000    0.000    0.000    0.00
      combinational logic                        18907     3.852      4.518    0.046    8.415   49.46
        logic                                    18065     3.715      4.233    0.041    7.989   46.95
        hold buffers                               294     0.048      0.013    0.000    0.062    0.37
        repair, port and scan buffers              548     0.088      0.272    0.004    0.364    2.14
      fill, decap and tap                        26927     0.000      0.000    0.000    0.000    0.00
      total                                      49279    10.200      6.748    0.067   17.016  100.00

    by threshold voltage (cells of the level, no macros)
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      SLVT                                        5718     2.101      2.111    0.049    4.260   25.04
      LVT                                        16634     8.099      4.638    0.018   12.755   74.96
      total                                      22352    10.200      6.748    0.067   17.016  100.00

    cells on clock nets by name row: clock tree 176, tile control and run gates 6, HB3 4, NCO and its table 1; clock tree cells off clock nets: 0
    clock network by cell
      BUFx8_ASAP7_75t_L                             90    0.785 mW
      BUFx4_ASAP7_75t_L                             68    0.520 mW
      BUFx12f_ASAP7_75t_L                           18    0.227 mW
      ICGx8DC_ASAP7_75t_SL                          10    0.076 mW
      ICGx2_ASAP7_75t_SL                             1    0.003 mW

Top (the tiles as sign-off counts them)::

    power of ddc_top from /var/cache/r17/build/signoff/ddc_top-eco, sign-off total 293.676 mW
    clock roots: axi_aclk clk

    by unit
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      ADC ingress and broadcast                   1194     1.468      1.012    0.003    2.483    0.85
      source selects                              3734     2.384      1.090    0.006    3.480    1.19
      register file, AXI slave, config bus        5750     2.204      0.009    0.011    2.224    0.76
      control tree                                 310     0.091      0.000    0.001    0.092    0.03
      egress                                      1128     0.930      0.215    0.002    1.147    0.39
      clock tree                                   792     3.485      2.804    0.002    6.290    2.14
      hold buffers                                1134     0.206      0.079    0.001    0.286    0.10
      repair buffers                              3619     1.360      2.898    0.017    4.275    1.46
      port buffers                                 818     0.287      0.761    0.003    1.050    0.36
      scan buffers and lockup latches              197     0.080      0.019    0.001    0.100    0.03
      fill, decap and tap                        87783     0.000      0.000    0.000    0.000    0.00
      logic reaching no register                     1     0.000      0.000    0.000    0.000    0.00
      tiles (16 x ddc_tile)                         16   163.193    107.975    1.080  272.248   92.70
      total                                     106476   175.688    116.861    1.126  293.676  100.00

    numbered gates: 490, given to units by their cones; 16 of them (0.000 mW) serve several units and are split by register count

    by class
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      clock network                                836     3.543      2.868    0.002    6.413    2.18
        tree buffers and inverters                 792     3.485      2.804    0.002    6.290    2.14
        clock gates                                 44     0.058      0.064    0.000    0.122    0.04
        other cells on clock nets                    0     0.000      0.000    0.000    0.000    0.00
      registers                                   3894     6.442      0.710    0.013    7.164    2.44
        flip-flops                                3825     6.369      0.697    0.012    7.078    2.41
        latches                                     69     0.073      0.013    0.000    0.086    0.03
      combinational logic                        13947     2.510      5.309    0.032    7.851    2.67
        logic                                     8248     0.650      1.565    0.010    2.226    0.76
        hold buffers                              1134     0.206      0.079    0.001    0.286    0.10
        repair, port and scan buffers             4565     1.654      3.665    0.020    5.339    1.82
      fill, decap and tap                        87783     0.000      0.000    0.000    0.000    0.00
      tiles (16 x ddc_tile)                         16   163.193    107.975    1.080  272.248   92.70
      total                                     106476   175.688    116.861    1.126  293.676  100.00

    by threshold voltage (cells of the level, no macros)
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      LVT                                        18048    12.349      8.768    0.033   21.150    7.20
      SLVT                                         629     0.145      0.118    0.014    0.278    0.09
      total                                      18677    12.495      8.886    0.047   21.428    7.30

    cells on clock nets by name row: clock tree 792, egress 16, source selects 16, ADC ingress and broadcast 12; clock tree cells off clock nets: 0
    clock network by cell
      BUFx12f_ASAP7_75t_L                          261    2.803 mW
      BUFx8_ASAP7_75t_L                            216    1.855 mW
      BUFx4_ASAP7_75t_L                            232    0.978 mW
      BUFx16f_ASAP7_75t_L                           41    0.524 mW
      ICGx1_ASAP7_75t_L                             44    0.122 mW
      BUFx3_ASAP7_75t_L                             15    0.055 mW
      BUFx2_ASAP7_75t_L                             20    0.044 mW
      BUFx6f_ASAP7_75t_L                             7    0.031 mW

Registers hold 41% of the tile and the tiles 93% of the top: the tile's
3,258 scan flops draw 5.8 mW of internal power, mostly at their clock pins,
which no change of the layout removes. What a layout release can reach is
the threshold and size of the logic and the top's own buffers: the tile's
SLVT cells drew 4.26 mW (25%), and an SLVT cell draws a third to twice the
internal power of its LVT twin at the same size (``SDFHx1`` 2.72 against
1.99 uW, ``FAx1`` 0.74 against 0.60 uW, ``INVx1`` 0.43 against 0.22 uW on
the workload). The release 1.2 placement repair had made 3,110 of them
SLVT, and it had left 139 flops at ``SDFHx4_SL`` (0.65 mW). The clock tree
(1.53 mW in a tile, 6.29 mW in the top) is sized near its slew target: the
tile's leaf ``BUFx8`` reached 29.6 ps median and 32.1 ps at most at SS, and
one size down, ``BUFx4``, gave 53.6 ps against the 50-ps target.

4.2  Release 1.3 (run r18), after
.................................

The same report on run r18's sign-off runs::

    power of ddc_tile from build/signoff/ddc_tile, sign-off total 16.574 mW
    clock roots: clk

    by unit
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      NCO and its table                           4796     1.885      1.336    0.006    3.228   19.48
      mixer                                       3394     1.622      0.985    0.005    2.612   15.76
      HB1                                         3649     1.774      1.031    0.009    2.814   16.98
      HB2                                         2787     1.503      0.815    0.006    2.324   14.02
      HB3                                         6312     2.191      1.067    0.014    3.272   19.74
      tile control and run gates                   242     0.087      0.024    0.001    0.113    0.68
      input and output registers                   192     0.175      0.051    0.001    0.226    1.36
      clock tree                                   198     0.472      0.996    0.000    1.468    8.86
      hold buffers                                 374     0.063      0.018    0.000    0.081    0.49
      repair buffers                               488     0.076      0.269    0.002    0.347    2.10
      port buffers                                 128     0.033      0.054    0.001    0.088    0.53
      scan buffers and lockup latches                4     0.000      0.001    0.000    0.001    0.01
      fill, decap and tap                        27306     0.000      0.000    0.000    0.000    0.00
      logic reaching no register                     1     0.000      0.000    0.000    0.000    0.00
      total                                      49871     9.882      6.647    0.045   16.574  100.00

    numbered gates: 18104, given to units by their cones; 6 of them (0.004 mW) serve several units and are split by register count

    by class
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      clock network                                209     0.512      1.037    0.001    1.550    9.35
        tree buffers and inverters                 198     0.472      0.996    0.000    1.468    8.86
        clock gates                                 11     0.040      0.041    0.001    0.081    0.49
        other cells on clock nets                    0     0.000      0.000    0.000    0.000    0.00
      registers                                   3258     5.546      1.132    0.012    6.690   40.36
        flip-flops                                3258     5.546      1.132    0.012    6.690   40.36
        latches                                      0     0.000      0.000    0.000    0.000    0.00
      combinational logic                        19098     3.825      4.478    0.032    8.335   50.29
        logic                                    18104     3.652      4.137    0.028    7.817   47.16
        hold buffers                               374     0.063      0.018    0.000    0.081    0.49
        repair, port and scan buffers              620     0.109      0.324    0.003    0.436    2.63
      fill, decap and tap                        27306     0.000      0.000    0.000    0.000    0.00
      total                                      49871     9.882      6.647    0.045   16.574  100.00

    by threshold voltage (cells of the level, no macros)
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      LVT                                        19412     8.794      5.533    0.020   14.346   86.56
      SLVT                                        3153     1.089      1.114    0.025    2.228   13.44
      total                                      22565     9.882      6.647    0.045   16.574  100.00

    cells on clock nets by name row: clock tree 198, tile control and run gates 6, HB3 4, NCO and its table 1; clock tree cells off clock nets: 0
    clock network by cell
      BUFx4_ASAP7_75t_L                            167    1.155 mW
      BUFx12f_ASAP7_75t_L                           28    0.295 mW
      ICGx8DC_ASAP7_75t_SL                           6    0.048 mW
      BUFx8_ASAP7_75t_L                              3    0.018 mW
      ICGx8DC_ASAP7_75t_L                            2    0.012 mW
      ICGx5p33DC_ASAP7_75t_SL                        1    0.011 mW
      ICGx6p67DC_ASAP7_75t_L                         1    0.007 mW
      ICGx3_ASAP7_75t_SL                             1    0.004 mW

    power of ddc_top from build/signoff/ddc_top, sign-off total 284.217 mW
    clock roots: axi_aclk clk

    by unit
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      ADC ingress and broadcast                   1194     1.269      0.676    0.002    1.947    0.69
      source selects                              3730     2.318      0.924    0.004    3.246    1.14
      register file, AXI slave, config bus        5740     2.179      0.007    0.009    2.195    0.77
      control tree                                 316     0.086      0.000    0.000    0.087    0.03
      egress                                      1120     0.920      0.145    0.002    1.067    0.38
      clock tree                                   649     2.940      2.614    0.002    5.556    1.95
      hold buffers                                 765     0.218      0.052    0.001    0.270    0.10
      repair buffers                              3756     0.737      2.896    0.012    3.645    1.28
      port buffers                                 844     0.201      0.713    0.010    0.924    0.33
      scan buffers and lockup latches               85     0.073      0.021    0.000    0.094    0.03
      fill, decap and tap                        91319     0.000      0.000    0.000    0.000    0.00
      logic reaching no register                     1     0.000      0.000    0.000    0.000    0.00
      tiles (16 x ddc_tile)                         16   158.116    106.348    0.722  265.186   93.30
      total                                     109535   169.057    114.396    0.763  284.217  100.00

    numbered gates: 21, given to units by their cones; 2 of them (0.000 mW) serve several units and are split by register count

    by class
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      clock network                                693     2.996      2.685    0.002    5.683    2.00
        tree buffers and inverters                 649     2.940      2.614    0.002    5.556    1.95
        clock gates                                 44     0.056      0.071    0.000    0.127    0.04
        other cells on clock nets                    0     0.000      0.000    0.000    0.000    0.00
      registers                                   3894     6.343      0.451    0.011    6.805    2.39
        flip-flops                                3825     6.272      0.435    0.011    6.718    2.36
        latches                                     69     0.071      0.016    0.000    0.087    0.03
      combinational logic                        13613     1.602      4.911    0.028    6.542    2.30
        logic                                     8232     0.444      1.246    0.006    1.696    0.60
        hold buffers                               765     0.218      0.052    0.001    0.270    0.10
        repair, port and scan buffers             4616     0.940      3.613    0.022    4.575    1.61
      fill, decap and tap                        91319     0.000      0.000    0.000    0.000    0.00
      tiles (16 x ddc_tile)                         16   158.116    106.348    0.722  265.186   93.30
      total                                     109535   169.057    114.396    0.763  284.217  100.00

    by threshold voltage (cells of the level, no macros)
      row                                        cells  internal  switching  leakage    total   share
                                                              mW         mW       mW       mW       %
      LVT                                        17065    10.601      7.241    0.022   17.865    6.29
      SLVT                                        1135     0.340      0.806    0.019    1.166    0.41
      total                                      18200    10.941      8.048    0.041   19.030    6.70

    cells on clock nets by name row: clock tree 649, egress 16, source selects 16, ADC ingress and broadcast 12; clock tree cells off clock nets: 0
    clock network by cell
      BUFx12f_ASAP7_75t_L                          255    2.781 mW
      BUFx4_ASAP7_75t_L                            198    1.173 mW
      BUFx8_ASAP7_75t_L                            121    0.918 mW
      BUFx16f_ASAP7_75t_L                           39    0.525 mW
      ICGx1_ASAP7_75t_L                             44    0.127 mW
      BUFx6f_ASAP7_75t_L                             8    0.078 mW
      BUFx3_ASAP7_75t_L                             13    0.042 mW
      BUFx2_ASAP7_75t_L                             15    0.037 mW

=======================================  ===========  ===========  ========
Figure (mW, TT, workload)                r17          r18          change
=======================================  ===========  ===========  ========
Tile                                     17.016       16.574       -2.6%
  clock network                          1.611        1.550        -3.8%
  registers                              6.990        6.690        -4.3%
  combinational logic                    8.415        8.335        -1.0%
  SLVT cells                             4.260        2.228        -47.7%
Top's own cells                          21.428       19.030       -11.2%
  clock network                          6.413        5.683        -11.4%
  registers                              7.164        6.805        -5.0%
  combinational logic                    7.851        6.542        -16.7%
  hold buffers                           0.286        0.270        -5.6%
  repair, port and scan buffers          5.339        4.575        -14.3%
Top, tiles included                      293.676      284.217      -3.2%
=======================================  ===========  ===========  ========

The tile's registers fell 0.30 mW, chiefly because no flop is left at
``SDFHx4_SL`` and 3,100 of 3,258 are ``SDFHx1`` at LVT; its SLVT cells fell
from 5,718 to 3,153. The top's own cells fell 2.4 mW, its tree by 0.73 mW
(fewer ``BUFx8`` at the leaves) and its buffers by 0.76 mW.

4.3  Tile 15 and the run-low leakage
....................................

*Tile 15 draws 10.7 mW against about 17.5 mW* in the flat power check of
the top (``make check-idle-power``; sign-off counts every tile with the
tile's own run and is not affected). The workload sets channel 15's FREQ to
0x7FFFFFFF with phase 0, which moves each lane's phase by -4 LSB a cycle, so
the NCO's four lanes hold cos = +2047, -2047, +2047, -2047 and sin = 0 over
the 1,000-cycle window. The breakdown of the flat check's tiles (release 1.2
layout) shows it:

==========================  =======  ================  =======
Unit (mW)                   tile 0   mean of tiles      tile 15
                                     0 to 14
==========================  =======  ================  =======
NCO                         3.591    3.528             0.801
mixer, I products           1.334    1.327             1.248
mixer, Q products           1.348    1.345             0.819
I rail, HB1 to HB3          4.438    4.433             4.437
Q rail, HB1 to HB3          4.474    4.484             1.155
clock tree                  1.566    1.565             1.565
total                       17.553   17.52             10.673
==========================  =======  ================  =======

The NCO's table logic falls from 2.06 to 0.03 mW, and the Q rail sees
constant zeros and keeps only its clock-pin power. The cause is the
stimulus, not the hardware.

*The run-low case reads 0.77 mW more leakage than the idle case* because
the idle case's leakage reads low. In that case the datapath's flops have
no reset and take no clock edge, so 339,760 of 376,309 cells have an
unknown pin; the timer takes an unknown pin as a duty of 0, so both
``when`` states of an inverter's leakage get probability 0 and no leakage
is counted (an ``INVx8_SL`` reads 0 nW idle and 41.1 nW with run low). Those
cells hold 0.772 of the 0.773 mW, all in the tiles' logic (HB3 0.253, HB1
0.207, mixer 0.118, HB2 0.110, NCO 0.058 mW). Idle read 1.144 mW, run low
1.917 mW and full load 1.147 mW, against 1.868 mW of Liberty's
state-averaged leakage, so run low is the representative figure, and the
idle ratio that is judged is the larger of the two cases.


5  Before and after
-------------------

Release 1.2's figures are run r17's (the top as the ECO on release 1.1's
routed top); release 1.3's are run r18's sign-off runs unless a row says
otherwise.

==============================================  ===================  ===================
Figure                                          Run r17              Run r18
==============================================  ===================  ===================
Tile setup SS / hold FF                         +16.2 / +5.1 ps      +11.5 / +6.2 ps
Top setup SS / hold FF                          +16.0 / +4.707 ps    +16.8 / +6.5 ps
Top's own regions, placement / final            67.7% / 68.2%        61.7% / 63.0%
Tile utilization, placement / final             53.5% / 54.3%        53.0% / 53.9%
SLVT share, tile placed / final                 26.8% / 25.6%        18.6% / 14.0%
SLVT share, top placed / final                  4.6% / 3.4%          5.0% / 6.2%
Tile cells, synthesized / placed                21,487 / 22,352      21,487 / 22,565
Top's own cells, placed                         18,677               18,200
Power, tile / top, TT                           17.016 / 293.7 mW    16.574 / 284.2 mW
Top's hold cells (ADC, crossing, scan, other)   1,134 (637, 319,     765 (518, 71, 0,
                                                13, 165)             176)
IR drop, tile / top VDD / top VSS               0.19 / 1.67 / 1.82%  0.18 / 1.66 / 1.79%
Port skew at SS, clock slew at TT (top)         --                   21.1 ps / 33.9 ps
Bench figures (latency, sync, run, hop, rate)   19, 4, 4, 0, 500     19, 4, 4, 0, 500
==============================================  ===================  ===================

6  Gaps that set the margins
----------------------------

- Global route against sign-off, setup: the tile's 200 latest ends read
  2.0 ps or more above the global-route estimate at sign-off (attempt a4);
  the top's ADC ends up to 14.1 ps below it (attempt a6). Recovery margins
  11 ps (tile) and 25 ps (top).
- The final repair's passes: the second pass read the first pass's 17
  repaired ends of the tile at most 0.37 ps lower after the incremental
  route; sign-off read the worst hold end 0.84 ps below the repair's last
  reading (attempt a4). Hold margin 6 ps. In run r18 the top's second pass
  added no hold cell and sized no cell.
- The layout tool's extraction no longer sets a repair; the gap of release
  1.2 (2.5 to 5.7 ps on hold) is gone with it.

7  Hold cells by class
----------------------

``make report-hold-cells`` on run r18's top, each routed stage timed on
sign-off's extraction of its DEF, before the final repair (``clock_trim``),
after its first and second hold passes and at the end::

    Hold cells by path class: cells, chains, area (um2) and cells beyond the margin

    class                      ddc_top_clock_trim cells chains um2 beyond ddc_top_clock cells chains  um2 beyond ddc_top_hold2 cells chains  um2 beyond ddc_top_final cells chains  um2 beyond
    ------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------
    ADC inputs                                        0      0 0.0      0                 518    125 45.1     55                 518    125 45.1     55                 518    125 45.1     55
    clk and axi_aclk crossings                        0      0 0.0      0                  71     35  6.4      0                  71     35  6.4      0                  71     35  6.4      0
    scan links                                        0      0 0.0      0                   0      0  0.0      0                   0      0  0.0      0                   0      0  0.0      0
    other functional paths                            3      3 0.2      0                 176     66 14.7      1                 176     66 14.7      1                 176     66 14.7      1
    all                                               3      3 0.2      0                 765    226 66.1     56                 765    226 66.1     56                 765    226 66.1     56

    Hold cells first seen at each stage

    stage              new adc crossing scan other gone
    ---------------------------------------------------
    ddc_top_clock_trim   3   0        0    0     3    0
    ddc_top_clock      762 518       71    0   173    0
    ddc_top_hold2        0   0        0    0     0    0
    ddc_top_final        0   0        0    0     0    0

Against release 1.2's 1,134, the ADC inputs hold 119 fewer, the crossing
248 fewer (the hold exception on the command fields; what remains is the
read-back data and the request, acknowledge and flag links), the scan links
13 fewer (none), and other functional paths 11 more (AXI inputs into the
slave, 144 of them).

8  Attempts
-----------

The attempts below ran on a development build at eight threads, each on the
flow of its time; their sign-off figures come from ``signoff run --only``
with the checks named, not from whole runs. Failed ones are listed with
what they showed.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Attempt
     - Change
     - Result
   * - a1
     - The place stage's two stock setup repairs replaced by the repair
       that changes only cells of failing paths, margin 0
     - Tile: the repair changed 20 cells where release 1.2's changed 4,498
       (3,110 of them to SLVT); SLVT 18.8% placed (26.8%), 53.0% placed
       (53.5%); sign-off power 16.667 mW (17.016). Top: the repair could
       not mend 34 ends, and placement ended at -167.5 ps, on
       ``pin_nco_sync`` to the tiles' ``run_en`` through nine BUFx2
       repeaters that the design repair had put on the spine net
   * - a2
     - Where ends stay failing, the stock repair runs and every cell
       outside their fan-in cones gets its size back; repeaters inside a
       region are placed in the band beside it
     - Top placement +1.0 ps, own regions 61.8% (67.7%): 24 ends, 292
       cells in their cones, 246 resized there, 4,833 sizes put back; 422
       repeaters placed in the bands
   * - a3
     - The tree and global-route stages with the single-cell repair only
     - Top after the tree at -409.6 ps (scan links, configuration bus, ADC
       words), so the cone repair of a2 runs at every stage before routing
   * - a4
     - Tile: recovery at a margin of 20 ps on the global routes; final
       repair twice on sign-off's extraction with a hold margin of 5 ps
     - Sign-off power 16.558 mW, setup +15.8 ps, hold +4.583 ps, under the
       4.7-ps target: the repair's last reading of that end was 5.42 ps
       (0.84 ps apart, the port budgets' reference register), and the
       second pass read the first's 17 repaired ends at most 0.37 ps
       lower. Sign-off read the tile's 200 latest ends 2.0 ps or more
       above the global-route estimate. Hold margin set to 6 ps
   * - a5
     - The cone repair at the tree stage of the tile
     - 80 ends under 5 ps, and the stock repair sized 2,597 cells in their
       cones; the single-cell repair now runs first, and it mended all 80
   * - a6
     - Recovery margin 11 ps at both levels
     - Top: global-route setup fell from +14.9 to -14.6 ps once the changed
       cells were legalised and their nets routed again; giving the
       changes back in the cones of the 29 ends that fell (153 cells, two
       rounds) kept +10.9 ps. Tile: 2,160 cells to LVT, 277 sized down,
       827 given back; sign-off power 16.574 mW, hold +6.249 ps, setup
       +9.5 ps on ``cfg_data[7]`` into ``u_ctrl``, under the target. Top
       (own cells only): setup +1.7 ps on ``adc3_data[26]``, whose path
       has five repeaters and no hold cell, and whose end read 13.6 ps on
       the global routes; the ADC ends read up to 14.1 ps lower at sign-off
       than there
   * - t2
     - Tile's setup margin of the final repair 11 ps (from 5)
     - The final repair took no hold cell out of the ``cfg_data`` ends
       (setup 9.0 ps, hold 11.0 ps, less than one hold cell's delay), so
       the final repair needs a setup repair of its own
   * - a7
     - A setup repair cell by cell on sign-off's extraction ahead of the
       hold cells' removal, in both passes; the top's recovery margin
       10.4 + 14.1 -> 25 ps
     - Tile (as in run r18): 13 cells resized, setup +11.5 ps, hold
       +6.249 ps, 16.574 mW. Top (on a6's tile views): 1 cell resized,
       setup +11.1 ps, hold +5.9 ps, own cells 18.84 mW. This is the flow
       of design commit ``24486e1``, run r18
   * - a8
     - After run r18: the design repair at the start of the final setup
       repair, for the nets over their slew limit
     - It buffered every net into the tiles for sharper edges (2,051
       buffers in the first pass) and took the top's own regions to 66.2%,
       over the 64% target; dropped
   * - a9
     - In its place, the drivers of nets over their slew limit sized up
       one size at a time (``72902a8``); a second design repair after the
       incremental global route was tried too and dropped, since the layout
       tool took it back for want of room in the spine's region
     - First pass: 4 drivers sized, 53 violations of sign-off's extraction
       to 0; sign-off's ``electrical`` (13 items), ``slack`` and ``power``
       passed, setup +11.5 ps; ``routing`` found run r18's four markers
       again

9  Open and not checked
-----------------------

- The top's ``routing`` (four end-of-line keep-out markers on M5 of net
  ``_0858_`` at tiles 0 and 1) and ``drc`` (one V4 spacing marker at tile 1)
  failures are open; their cause at the tile pins is not yet found
  (section 2.2). The development run of ``72902a8`` found the same four
  routing markers; its DRC was not run (no GDS).
- ``72902a8``'s slew repair was checked with ``--only electrical,slack,power``
  on a development build, not in a whole run.
- From the ``handoff`` step on, each later step of ``make signoff`` had make
  rebuild both levels' routed repair stages from the first sign-off
  extraction on, although no input had changed; the final SPEFs matched
  those that sign-off timed (the hand-off's check passed). ``make -d`` named
  the cause: the rule with every corner's SPEF as its targets, whose second
  file make remade "due to unknown reasons" in each later call. ``be7c26e``
  gives the SPEF a rule of its own; on the development build a later call
  then ran no extraction and no layout session.
- Not run in r18: the scan, reset and flat timing checks on the final
  layouts, the idle and stopped power, the final-netlist bench and its
  record, and ``make release``. The stopped-channel and idle-ratio targets
  therefore have no release 1.3 figure.
- The power breakdown's unit rows rest on instance names and on the cones of
  numbered gates; 6 gates of the tile (0.004 mW) serve several units and are
  split by register count.
