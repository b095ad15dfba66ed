r04  Tile, clock tree to GDS and first sign-off
================================================

1  Run
------

The placed tile of run r01 was taken through the new stages with ``make
tile-final tile-views`` at four threads: port buffers and the clock tree,
repair at SS and FF (``cts.odb``), global route with repair on its wires
(``grt.odb``), detailed route with the antenna check (``route.odb``), fill,
DEF, netlist and SPEF (``final.odb``), the GDS stream and the tile's LEF and
Liberty views from the final database. From a placed tile the stages take
about 1.5 minutes together. The sign-off command then ran once on the final
DEF and GDS, in 16 minutes and under 10 GB.

The tree has its root at the ``clk`` pin on the spine edge and 234 LVT
buffers, with the gated datapath balanced against the free control
registers::

    [INFO CTS-0901]  Latency 187.9 - 197.6 ps, skew 9.7 ps, largest slew at a register 49.7 ps, wire 5300 um

Global routing on M2 to M5 ended without overflow, so detailed routing was
started::

    Total           756342        146000           19.30%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (35.3, 78.7) (37.6, 80.9) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing ended without violations after six iterations, and the
antenna check found nothing (ASAP7 has no antenna rules).

2  Result
---------

The figures at each stage are listed below. Setup is at SS and hold at FF,
with the 5% derates and the 27 ps and 8 ps uncertainties. The flow's figures
up to global route rest on estimated wires, the final one on its own
extraction. Area is the cell area without fill.

==========================  ========  ========  =========  ========  =====  ===============
Stage                       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
==========================  ========  ========  =========  ========  =====  ===============
Placement (r01)             +16.0     0         --         --        --     3,712 (53%)
Clock tree and repair       +11.3     0         +6.3       --        --     3,779 (54%)
Global route and repair     +13.2     0         +7.4       0         --     3,795 (54%)
Detailed route              --        --        --         0         0      3,795 (54%)
Final, flow's extraction    +15.4     0         +6.2       0         0      3,795 (54%)
Sign-off                    +16.7     0         +7.2       --        0      3,763 (54.4%)
==========================  ========  ========  =========  ========  =====  ===============

Hold repair added 338 buffers behind the tree and 193 at global route, and
the ports got 89 input and 37 output buffers. SLVT cells are 22.5% of the
placed cells (cap 28%). Sign-off measured a mean clock arrival of 167 ps
at SS, 11 ps of skew and 34 ps of clock slew at TT.

The worst setup and hold paths at sign-off both start at the configuration
bus. Its registers (``u_ctrl.data_q``) run on the free clock and are clocked
about 26 ps before the mean arrival that the 723 ps input budget counts
from, so the worst of these inputs carry three hold buffers for FF and keep
16.7 ps of setup at SS::

    0.7230    0.9042 v input external delay
    0.0216    0.9463 v hold1573/Y (BUFx2_ASAP7_75t_L)
    ...
    0.0167   slack (MET)

3  Failures and fixes
---------------------

The first sign-off failed ``parasitics``, ``power``, ``ir`` and ``record``::

    FAIL  parasitics   0 of 3 items passed, 141 s
            fail SS: 8 of 27207 loaded nets have no or partial parasitics (unrouted or open?): _00032_, _02761_, _03327_, _04249_, net987 and 3 more
    ERROR power        0 of 1 items passed, 494 s
            error run: the parasitics do not fit the layout (instance scan_out\[3\]_drive:A not found)

All eight nets meet the four buffers that drive the scan outputs. The scan
stitch had named them after their port (``scan_out[3]_drive``), and the
timer could not match the escaped brackets of that name in the SPEF to the
instance, so their pins lost their wires.
The stitch now names them ``scan_out_3_drive``. The rebuilt final DEF is
identical to the first apart from these four names, so ``parasitics``,
``power``, ``ir``, ``slack``, ``clocks`` and ``electrical`` were run again on
it, each on its own, and all passed. Slack did not move, and the workload
gives 22.6 mW with a static drop of 0.22% (1.56 mV) from the M5 pins,
against the tile's share of 0.5%::

    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  power        3 of 3 items passed, 203 s
    PASS  ir           2 of 2 items passed, 256 s
    figures: period_ns=0.90422 setup_slack_ns=0.016735 hold_slack_ns=0.00717

``record`` fails until ``runs/signoff.csv`` holds a row for the tile, which
a whole run with ``--record`` writes. It stands in ``signoff/pending``.

Sign-off's electrical check asks for a buffer at every port that switches,
so the tree stage buffers all inputs and outputs before the tree is built.
That item passed in the first run.

4  Not checked
--------------

DRC ran on 36 of the die's 80 windows, as the command samples them, and
11,001 markers of the nine rules that stock ASAP7 blocks also break were
not judged. LVS on ASAP7 traces metal to the cells' pins and extracts no
devices. The views were not yet read by a top that is routed, so the skew
across the boundary is not measured.

.. image:: r04_tile_route.png
   :width: 300
