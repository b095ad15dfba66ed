=======================
DDC integration notes
=======================

1  Design
=========

The DDC is delivered as one hard partition, ``ddc_top``, which contains
``NUM_TILES`` placed copies of the hard DDC tile ``ddc_tile`` (16 planned,
12 to 16 allowed). It takes four 48-bit ADC buses, delivers one 32-bit word
with valid per tile to the JESD204C transport layer, and is programmed over
an AXI4-Lite slave. The ports, registers and control timing are given in DDC
interface. This document gives the conditions that the transceiver's top
level must meet, the views it receives, the releases and their known
weaknesses.

The top is a rectangle of 634.7 x 211.4 um (run r14) with the tiles
in two rows. Signals route on M1 to M7 and the top's power mesh is on M8 and
M9. The top contains no memories and no macros other than the tiles.

2  Clocks
=========

2.1  Clock ports
----------------

The block has two clock ports, listed below.

============  ===========  ======================================================
Port          Period       Condition
============  ===========  ======================================================
``clk``       904.22 ps    core clock, 1105.92 MHz
``axi_aclk``  1808.44 ps   ``clk`` divided by two in the transceiver's clock
                           controller, each rising edge coinciding with a rising
                           edge of ``clk``
============  ===========  ======================================================

Both clocks run at 10 ns in scan shift.

The domain crossing between ``clk`` and ``axi_aclk`` uses a request and
acknowledge toggle pair with no synchronizer, so it relies on the two clocks
being related. The skew between the rising edges of ``clk`` and ``axi_aclk``
at the block's ports must not exceed 20 ps at any corner. The constraints add
these 20 ps to the setup and hold uncertainty of every path between the two
clocks, in both directions, so that the block's timing covers any skew up
to that limit.

2.2  Insertion delay and port budgets
-------------------------------------

Every port budget counts from the mean arrival of the clock at the port
registers inside the block, not from the clock port. The transceiver must
therefore align its own launching and capturing registers to that arrival,
which means balancing its clock tree to include the block's insertion delay.
The insertion delay range at each corner is an integration condition. Run
r16 measured it as listed below, midway between the early and late
arrivals, with the layout tool's extraction of the final layouts timed flat
across the hierarchy. Sign-off's own extraction puts the mean arrival at
the top's ``clk`` port registers at 441 ps, 334 ps and 272 ps at SS, TT and
FF, and at its ``axi_aclk`` port registers at 450 ps, 342 ps and 279 ps (run
r16). The arrival at the ``clk`` port registers spreads by 18.0 ps at SS,
13.3 ps at TT and 9.5 ps at FF, against the sign-off bound of 45.2 ps and
the specification's aim of 20 ps (section 6), and the earliest of them are
the ADC ingress registers, which are balanced 12 ps ahead of the others on
purpose.

================================  ===============  ===============
Clock arrival from the clk port   SS               FF
================================  ===============  ===============
Tile clock pins                   269 to 283 ps    171 to 178 ps
Registers inside the tiles        429 to 454 ps    265 to 291 ps
Top's own registers (mean)        423 to 450 ps    261 to 278 ps
                                  (439 ps)         (270 ps)
``axi_aclk`` registers            445 to 447 ps    273 to 275 ps
================================  ===============  ===============

The mean at the top's registers is 39 ps (SS) and 20 ps (FF) lower than in
release 1.0.1 (run r15), because the top's groups are now balanced to the
latest tile and not to the latest group of the top, and each clock gate
sits in the middle of its registers.

The ``axi_aclk`` tree copies ``clk``'s path from the port to the first
column, so the two trees share their structure up to the crossing
registers. The residual skew between them, ``axi_aclk`` later than ``clk``
at the port registers, is 9.3 ps at SS, 8.0 ps at TT and 6.1 ps at FF on
sign-off's extraction (run r16). It is timed with the trees, on top of the
20 ps allowed between the two ports.

The port budgets are listed below as the delay outside the block, relative
to that mean arrival.

====================================  ==========  ======================  ==================
Ports                                 Clock       External delay, max     External delay,
                                                                          min
====================================  ==========  ======================  ==================
``adc*_data``, ``adc*_valid``         clk         588 ps (65%) input      0 ps
``jesd_data``, ``jesd_valid``         clk         407 ps (45%) output     0 ps
``run_en``, ``nco_sync``, ``rst_n``   clk         452 ps (50%) input      0 ps
``s_axi_*``, ``axi_aresetn``          axi_aclk    904.22 ps (50%), in     0 ps
                                                  and out
``scan_in``, ``scan_out`` (shift)     clk         3000 ps, in and out     0 ps
====================================  ==========  ======================  ==================

The ADC budget leaves the block about a third of the period, because the
converter cores' retiming stage and the wire from the analog edge use the
rest.

3  Hand-off views
=================

``make signoff`` builds both levels from one rebuild, runs the sign-off
command on each, and then collects their views in ``build/handoff/ddc_tile``
and ``build/handoff/ddc_top``. The views of each level and the targets that
build them are listed below. ``make views`` builds them without the sign-off
runs, and ``tile-handoff`` and ``top-handoff`` collect one level each once
its sign-off run exists.

========  ===============================  ==============================  ==============================================
View      File in ``build/handoff/LEVEL``  Built by                        Contents
========  ===============================  ==============================  ==============================================
GDS       ``LEVEL.gds``                    ``tile-final``, ``top-final``   the level merged with the kit's cells (the top
                                                                           with the tile's GDS)
LEF       ``LEVEL.lef``                    ``tile-views``, ``top-views``   abstract of the level, pins on M3 and M5
                                                                           (tile) or M4 to M7 (top), supplies on M5
                                                                           (tile) or M9 (top)
Liberty   ``LEVEL_ss.lib``,                ``tile-views``, ``top-views``   timing views at SS (0.63 V, 100 C), TT
          ``LEVEL_tt.lib``,                                                (0.70 V, 25 C) and FF (0.77 V, 0 C)
          ``LEVEL_ff.lib``
Netlist   ``LEVEL.v``                      ``tile-final``, ``top-final``   final gate-level Verilog with scan chains
SPEF      ``LEVEL.spef``                   ``make signoff``                parasitics that the level's sign-off run
                                                                           extracted from the final layout and timed
SDC       ``LEVEL_func.sdc``,              ``views``                       plain constraints of each mode, with the port
          ``LEVEL_shift.sdc``                                              budgets counted from the built tree
========  ===============================  ==============================  ==============================================

Each Liberty view is written from the final database in a session of its
own with one corner loaded, and with no driving cell on the inputs, because
a driver in the constraints would otherwise be counted into every arc of
the view. The transceiver's timing run supplies its own drivers. CI builds
the tile through routing and its views on sign-off's extraction, as a
release does, for the top's placement and early run. Views of the placed
tile (``TILE_VIEW_SOURCE = place``) are planning views and are never handed
over.

The SPEF is the sign-off command's extraction, with the kit's via
resistances, and not the layout tool's, because the transceiver should time
the netlist on the parasitics that were signed off. Sign-off's SS, TT and FF
files differ only in their date line, so one file is delivered. The layout
tool's extraction read the top's hold at SS 3.6 ps and setup at FF 4.0 ps
away from sign-off (run r14). Since release 1.1 the Liberty views of both
levels are characterised on that same extraction: ``make`` runs the sign-off
command's parasitics check alone on each final layout, each view reads its
SPEF and stops if any loaded net lacks parasitics, and the hand-off fails
unless that SPEF equals the one the level's sign-off run timed, but for the
date line. The top's sign-off therefore reads tile views made on the
parasitics that the tile's own sign-off timed.

3.1  View checks
----------------

The sign-off command reads the GDS of both levels and the tile's LEF and
Liberty views. Every other view is read by one of the checks below, which
``make signoff`` runs after the hand-off is collected. Each check records
the SHA-256 of every file it read, and each has been seen to fail on a
damaged view in CI.

==========================  ==========================================  ==========================================
Check                       Reads                                       Fails on
==========================  ==========================================  ==========================================
``check-stream-repeat``     each final DEF, streamed a second time      a stream whose bytes differ from the
                                                                        delivered GDS
``check-lef-views``         both LEF views and the final DEFs           a size, pin name, direction, use, layer
                                                                        or pin shape that differs from the DEF
``check-sdc-views``         both SDC views of both levels, with the     an unmatched object, an unconstrained
                            level's netlist and SPEF (the top also      endpoint, a driver without parasitics, or
                            with the tile's Liberty), at SS and FF      worst slacks outside the tolerance below
``check-liberty-views``     each level's Liberty at SS, TT and FF,      a port group whose setup, hold or
                            its netlist, SPEF and func SDC view, and,   clock-to-output differs by more than 4 ps
                            for the top, the tile's Liberty             between the view and the netlist
==========================  ==========================================  ==========================================

The SDC view check compares the worst setup and hold slack of each level,
mode and corner with the sign-off figures of the level. Its tolerances
follow from two differences. The SDC view ties every port budget to one
reference register, chosen on the layout tool's extraction, while sign-off
picks its own register at each corner, and that moved the worst slacks by
up to +2.6 ps in setup and -1.7 ps in hold in run r14. The layout tool's
timer is also more pessimistic than sign-off's on output delays given
against a reference pin and on some coupled nets, which only lowers the
check's slack, by up to 23.5 ps on the tile's shift setup (run r14). The
check therefore accepts a worst slack up to 30 ps below sign-off's for setup
and 5 ps below for hold, and at most 5 ps above it for either. A view that
has lost a constraint times optimistically, so the 5-ps bound above catches
a dropped setup uncertainty (29 ps on the tile) or a dropped hold
uncertainty (8 ps). A budget that is too large by less than 30 ps would not
be seen in setup.

The Liberty check times each level's netlist on the delivered SPEF and a
wrapper around the level's Liberty view on the same func budgets, with each
reference register's clock arrival folded into the port delays, and
compares the worst setup and hold slack and the earliest and latest output
arrival of each port group (the top's ADC, JESD, AXI4-Lite, run and sync,
and core reset groups, and the tile's inputs and outputs). The top's
netlist takes the delivered tile view. Both sides rest on the same
extraction, so what remains is the model's reduction of each group's paths
to one arc and the tables' interpolation at the port load and input
transition: at most 0.60 ps in the tile (clock-to-output, SS) and 1.05 ps in
the top (AXI4-Lite clock-to-output, SS) in run r16. Views characterised on
the layout tool's extraction had differed from the delivered SPEF by up to
6.7 ps at SS (run r15). The tolerance is 4 ps, about 0.4% of the period,
while a view of the wrong corner misses every group by 13 to 181 ps. The
scan and clock ports are listed but not judged.

3.2  Manifest
-------------

The manifest, ``build/handoff/MANIFEST``, is generated by
``scripts/handoff_manifest.py`` and never committed. It gives the path,
size and SHA-256 of every view, the design commit of ``make signoff`` and,
after ``make release``, the record commit, with the state of the tree at
each, the verdict, version and report of every sign-off run and release run,
and the verdict of each view check. Each view is marked with the runs and
checks that read the same bytes. The manifest fails when a view is missing,
empty or unexpected, when a view differs from a file that a run or check
read, when no run or check read it, or when a run or check failed.

4  Pins and floorplan
=====================

The pin sides of ``ddc_top`` are listed below. The transceiver should place
the block so that its own routes reach these edges directly.

=====================================================  ==========================
Ports                                                  Edge
=====================================================  ==========================
``adc0`` to ``adc3`` data and valid                    south, centre
``clk``                                                south, centre, between
                                                       ``adc1`` and ``adc2``
``jesd_data``, ``jesd_valid``                          north, above each tile
                                                       column
``s_axi_*``, ``axi_aclk``, ``run_en``, ``nco_sync``,   west, at spine height
resets
``scan_en``, ``scan_in``, ``scan_out``                 west
=====================================================  ==========================

Inside the top the tiles sit in two rows with a 12-um spine between them.
Tile *i* sits in column *i* / 2 (rounded down) counted from the west, in the
south row for even *i* and in the north row for odd *i*, and its JESD pins
are placed above its column. The south row is placed R0 and the north row
MX, so every tile's pins lie on its edge facing the spine. ``clk`` enters
on the south edge beside the ADC buses, where an RF-sampling transceiver
has the converters' clock divider, and its trunk rises up the middle
channel to the spine. ``axi_aclk`` enters on the west edge, so the 20-ps
skew condition of section 2.1 holds between two ports on different edges.

The tile is 68.58 x 92.34 um (run r14). All 129 of its signal pins lie on
its north edge in R0, 0.4 um deep and alternating between M3 and M5, and
its supplies are its M5 straps. The pins are placed west to east in the
order in which the data crosses the edge, as listed below with the places
of run r14.

==========================================================  ======================
Pins, west to east                                          Place from the west
                                                            edge (r14)
==========================================================  ======================
``adc_data[0]`` to ``adc_data[47]``, ``adc_valid``          1.31 to 28.91 um
``scan_in[0]`` to ``scan_in[3]``, ``scan_en``               29.49 to 31.76 um
``rst_n``, ``run_en``, ``nco_sync``                         32.36 to 33.52 um
``clk``                                                     34.28 um
``cfg_wr``, ``cfg_addr``, ``cfg_data[0]`` to                35.00 to 50.27 um
``cfg_data[31]``
``out_data[0]`` to ``out_data[31]``, ``out_valid``          50.70 to 65.48 um
``scan_out[0]`` to ``scan_out[3]``                          65.96 to 67.36 um
==========================================================  ======================

5  Power
========

The static IR-drop limit of 3% per rail is shared between the two levels,
because their drops add. The tile is allowed 0.5% from its M5 straps and the
top 2.5% from its feed points to the tile pins.

The top is fed from the transceiver's bump grid through its M9 straps,
which alternate VDD and VSS every 3 um (2 um wide). The feed points that
sign-off uses are those of the bump map below, and the transceiver must
place its VDD and VSS bumps at these places.

==========================  ==================================================
Item                        Condition
==========================  ==================================================
VDD bumps                   16-um pads on a 60-um square grid, one of them
                            15 um left of and 15 um below the die centre
VSS bumps                   the same grid moved by 30 um in x and in y
Each bump                   centred on the nearest M9 strap of its net, and
                            joined to every strap of that net under the pad
Feed points (generated)     ``signoff/ddc_top_power.toml``, 990 for VDD and
                            957 for VSS
==========================  ==================================================

With these bumps the top drops 1.67% on VDD and 2.05% on VSS at 0.29 W,
against its 2.5% share (run r14). On the layout of run r10, which drew
0.38 W, the same grid gave 1.98% and 2.13% (run r13). Static drop scales with the load current, and the
sign-off power leaves out glitches, so the grid must keep at least a tenth of
the share (0.25 point) in hand. The 60-um grid keeps 0.45 point on VSS in
run r14, so the top can draw 22% more current before that rail reaches its
share.

In the feed-pitch runs on the r10 layout, the sign-off IR check ran alone on
the final top with the feed points of each pitch generated as above. The
drops are listed below.

=========  ==============  ==========  ==========
Pitch      Bumps per rail  VDD drop    VSS drop
=========  ==============  ==========  ==========
48 um      70              1.44%       1.94%
52 um      52              1.49%       1.95%
56 um      48              1.54%       2.02%
60 um      44              1.98%       2.13%
62 um      44              1.81%       2.14%
64 um      30              1.82%       2.59%
96 um      14              4.27%       4.33%
144 um     10              6.25%       6.07%
=========  ==============  ==========  ==========

Sign-off attaches each tile's current to its M5 straps on the tile's middle
row, so the drop depends on how far the bump rows lie from the middle rows
of the tiles. Up to 63.8 um at least four rows of each rail fit into the
223-um height of the r10 die, and above that at most three, so the VSS drop
steps up between 62 and 64 um. The 62-um grid passes, but its outer rows
lie 3 um from the die edge, and a shift of the grid by that much would lose
a row. The 60-um grid keeps its outer rows 6.6 um inside the die. Every
finer pitch that was run also meets the share. A grid that is placed
differently from the bump map above needs its own run.

The plan's pitch of about 150 um does not meet the share with the final
grid (6.25% at 144 um), because the top draws 2.6 W/mm2 through thin M8
and M9 layers. It also failed with the grid of run r07 (39.2% and 21.7%).
In the trials of run r09, pitches of 32, 40 and 48 um gave drops within 0.1
point of each other, because the via stacks into the tiles decide the
figure at those pitches.

6  Reset and run enable
=======================

6.1  Power-up
-------------

``rst_n`` and ``axi_aresetn`` are synchronous, active low, and must each be
held low for at least two cycles of their own clock with the clocks running.
``run_en`` may be high or low during the reset. A recommended start is the
sequence below.

1. Hold both resets low, then release them.
2. Write FREQ, PHASE and SOURCE of every channel and wait for every write
   response.
3. Pulse ``nco_sync`` (section 7).
4. Raise ``run_en``.

``jesd_valid`` stays low until the pipeline has refilled after the reset
(DDC interface, section 5.6).

6.2  ADC calibration
--------------------

While the ADCs calibrate, ``run_en`` must be held low. The whole pipeline
then stops at one edge in every tile, no ADC word is taken, ``jesd_valid``
is low, and no state is lost. Settings can still be written and a sync still
acts. When ``run_en`` is raised again, the pipeline resumes at one edge and
the words in flight are delivered with no gap and no repeat.

The first ADC word taken after a resume is the one at the pins at the edge
at which run acts (DDC interface, section 5.2), so the transceiver must
present the first calibrated word at that edge. The filters keep their
history across the pause, so the first outputs after a resume mix words from
before and after the calibration. Where that matters, the outputs whose
filter windows reach back past the resume should be discarded, counted as
for a sync (DDC interface, section 5.3).

Do not use ``rst_n`` to stop the block during calibration. A core reset
returns every setting to zero and restarts the fill count.

7  SYSREF-aligned sync
======================

``nco_sync`` is sampled by a pin register on ``clk`` and acts at the same
edge in every tile and every source select, a fixed number of edges after
the pin (DDC interface, section 5.3). For a coherent frequency hop across
tiles and devices, the transceiver drives ``nco_sync`` high for one ``clk``
cycle at an edge derived from SYSREF, after every write response of the new
settings has been received. A longer pulse reloads at every edge and the
last load counts.

Tiles given the same FREQ, PHASE and SOURCE deliver identical words after a
fixed settling count, and the output cadence is not disturbed by the hop.
The ADC-to-JESD latency is the same in every tile, so the lanes of different
antennas stay aligned. The run enable and the ADC words of every device that
takes part must be aligned to the same SYSREF edge for their outputs to
match.

7.1  Three-band operation
-------------------------

From release 1.2 a channel whose band is not used can be stopped alone, so
that its tile draws the power of run low while the other channels and the
ADC ingress run on. The control is bit 0 (STOP) of the channel's CONTROL
register at offset 0xC (DDC interface, section 6.1). The sequence is the
same as for a hop.

1. Write CONTROL = 1 to each channel to be stopped, and CONTROL = 0 to each
   channel to be used, and wait for every write response.
2. Pulse ``nco_sync`` as in section 7.

The stop takes effect at the sync's load edge, at the same edge as the
sync's FREQ, PHASE and SOURCE, whether ``run_en`` is high or low. From then
the stopped lane's ``jesd_valid`` is low and its data hold. A channel that
is to serve again is given CONTROL = 0, its FREQ, PHASE and SOURCE, and a
sync. It loads its accumulator at that sync like every other channel, and
from the edge at which the running lanes deliver their 30th word after the
load it delivers the same words as every running lane with the same
settings (DDC interface, section 5.7). A core reset clears STOP in every
channel. ``axi_aresetn`` alone leaves it.

The power measured on the ECO'd routed top at TT, with sign-off's
extraction and the workload's activity over cycles 1,559 to 2,559 (run
r17, ``make check-idle-power``), is given below. In the stopped case the
workload runs with channels 3, 4, 9 and 14 stopped at its sync.

=============================================  ==========  ==================
Case                                           Power       Share of full load
=============================================  ==========  ==================
Every channel running (full load)              295.5 mW    100%
Channels 3, 4, 9 and 14 stopped                224.3 mW    75.9% (bound 80%)
Run low after the pipelines filled             11.9 mW     4.04% (bound 15%)
One stopped tile                               0.321 mW
One tile with run low                          0.323 mW
The top's own cells, full load                 22.6 mW
The top's own cells, four channels stopped     20.5 mW
The top's own cells, run low                   6.8 mW
=============================================  ==========  ==================

A stopped tile draws the power of a tile with run low, and a running tile
draws the same with or without stopped neighbours. Each stopped channel
therefore saves its tile's full-load power (about 17.5 mW on the workload)
and a little over 0.5 mW of the top's own. The sign-off command's power
figure of the same top, every channel running, is 293.7 mW (release 1.1:
293.3 mW); the two methods differ as described in run r17.

8  Hand-off record
==================

8.1  Conditions on the transceiver
----------------------------------

The conditions that the transceiver's top level must meet are listed below
with the section that states each, the run that measured it and what no run
has checked. Figures come from run r23, the run of release 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Condition
     - Section
     - Measured (r23)
     - Not checked
   * - Clock ports and their periods
     - 2.1
     - Both periods applied in every bench run of the top's sign-off, and
       timed in ``func`` and ``shift`` at SS, TT and FF
     - The transceiver's divider and its phase
   * - Insertion delay from each clock port, per corner
     - 2.2
     - ``clk`` in flat timing at SS and FF and in sign-off at SS, TT and
       FF, ``axi_aclk`` in both
     - Flat timing at TT (only SS and FF are run). Sign-off times the
       tiles through their Liberty views
   * - Skew between ``clk`` and ``axi_aclk`` at the ports
     - 2.1
     - Not measurable inside the block. Setup and hold between the two
       clocks passed in sign-off (SS, TT, FF) and in flat timing (SS, FF)
       with the 20 ps added to their uncertainty
     - The transceiver's own skew
   * - Port budgets against the mean arrival at the port registers
     - 2.2
     - Sign-off timing of every port in both modes at SS, TT and FF, with
       the top's worst setup at +38.2 ps (SS) and hold at +6.4 ps (FF).
       Flat timing on the delivered files: setup +12.33 ps (inside a tile)
       and hold +6.24 ps
     - The transceiver's launch and capture times, which rest on its own
       tree
   * - Bump grid and feed pitch
     - 5
     - Sign-off's static IR check with the feed points of the 60-um grid,
       which ``check-feed-points`` holds to the final M9 straps. Pitches of
       48 to 144 um on the r10 layout (run r13)
     - Other pitches on the final layout, a shifted grid, and the tile's
       drop inside the top's grid
   * - Reset widths
     - 6.1
     - Two-cycle core resets at both ``axi_aclk`` phases, a longer core
       reset and an AXI reset alone in the ``resets`` run, and a core reset
       in traffic in ``pause``, on the RTL, the top's netlists and the final
       netlists of both levels together. The four-state reset check from an
       unknown start on the RTL
     - Shorter resets, which the condition excludes
   * - Order of the resets (none required, each may be asserted alone)
     - 6.1
     - The same runs, with the core reset alone and the AXI reset alone
     - Power-up with ``axi_aresetn`` released after ``rst_n`` (the runs
       release it before or with ``rst_n``)
   * - ``run_en``, ``nco_sync`` and the ADC words of every device on one
       SYSREF-derived edge
     - 6.2, 7
     - Run, sync and ADC latencies, equal in every tile (section 8.3)
     - Alignment across devices, which lies outside the block
   * - Outline and pin sides of the top
     - 1, 4
     - Top floorplan check and sign-off's die figures
     - Pin sides on the final DEF (the check reads the placed layout)
   * - Tile rows, channels and orientations
     - 4
     - Top floorplan check on the placed layout, where the tiles are
       already fixed. The final DEF has the same places, N and FS
     - No check reads the final DEF for them
   * - Tile pin map
     - 4
     - Tile floorplan check on the placed layout, and the LEF view check,
       which holds every pin shape of the tile's LEF to its final DEF
     - Nothing beyond the floorplan check's rules

8.2  Run records
----------------

The records that go with the views are listed below with the targets that
write them.

=================================  ==========================  ======================================  ==========================
Record                             Target                      File                                    Result (r23)
=================================  ==========================  ======================================  ==========================
Sign-off of the tile               ``make signoff``            ``build/signoff/ddc_tile/report.json``  SIGNOFF PASS, signoff 1.6d
Sign-off of the top                ``make signoff``            ``build/signoff/ddc_top/report.json``   SIGNOFF PASS, signoff 1.6d
Own checks, commit of the rebuild  ``make signoff``            ``build/signoff/summary.txt``           all passed, ``60d59ad``
Flat timing and insertion delay    ``make check-flat-timing``  ``build/flat_timing/judge.log``         setup +8.30 ps (SS)
Delivered netlists, flat           ``make signoff``            ``build/flat_timing_delivered/``        setup +12.33 ps (SS)
Idle-to-full-load power, channels  ``make check-idle-power``   ``build/signoff/check-idle-power.log``  4.23%; 75.9% with four
stopped                                                                                                channels stopped
View checks                        ``make signoff``            ``build/view_checks/*/read.json``       all three passed
Release runs of both levels        ``make release``            ``build/signoff/release/LEVEL``         SIGNOFF PASS, both
Views, runs and checks that read   ``make signoff``,           ``build/handoff/MANIFEST``              18 views, every one read
them                               ``make release``
Fixed latencies and coherent hop   ``make exit-bench-final``,  ``build/signoff/exit_evidence.txt``     every run passed
                                   ``make exit-evidence``
=================================  ==========================  ======================================  ==========================

The ECO's stage, its configuration ``ddc_top-eco`` and the frozen table
with its exceptions are release 1.2's, and tag ``v1.2`` holds them with the
method. From release 1.3 the top's hand-off is ``ddc_top`` again, built in
``build/ddc_top`` and signed off in ``build/signoff/ddc_top``, and there is
no ECO stage report.

8.3  Bench records of the fixed latencies and the hop
-----------------------------------------------------

``make exit-evidence`` collects the bench lines of every run of the release
1.2 top bench (the twelve runs of the design file, from ``workload`` to
``stop``) from the top's sign-off run and from ``make exit-bench-final``
(below), each with the command line that ran it. It fails if a run or one of its lines is missing, if a run reports
BENCH FAIL, if a figure is above its limit or differs between runs, or if
the RTL or bench that the run read differs from the checkout. The bench
prints the latencies of tile 0 and fails the run if any tile differs.

The sign-off command's gate-level runs of the top simulate the top's
synthesized and final netlists with the tiles compiled from RTL, and the
tile's own gate-level runs use the tile bench, which prints none of these
figures. ``make exit-bench-final`` therefore runs the same twelve runs of
the top bench on the final netlists of both levels together, from an
unknown start in the four-state simulator. On the final netlists of run r23
this took 14 minutes. The figures found are listed below with their limits,
each an upper bound. Runs that print no figure, such as ``axi``,
``resets``, ``meeting`` and ``runlow``, count by their BENCH PASS.

====================================  ======  =====  ==============  ==============  ==============
Figure                                Limit   RTL    Top netlist     Top netlist     Final netlists
                                                     after           after routing,  of both levels
                                                     synthesis,      tiles from RTL
                                                     tiles from RTL
====================================  ======  =====  ==============  ==============  ==============
``adc_latency_cycles``                24      19     19              19              19
``sync_latency_cycles``               4       4      4               4               4
``run_latency_cycles``                4       4      4               4               4
``hop_mismatched_words``              0       0      0               0               0
Runs (starts)                                 12     48 (4)          48 (4)          12 (1)
====================================  ======  =====  ==============  ==============  ==============

The gate-level runs of the sign-off command start each run from three random
states and from all ones. ``hop_mismatched_words`` is printed by the
``workload``, ``pause``, ``hop`` and ``hop_runlow`` runs.

8.4  Not checked
----------------

Beyond the items of section 8.1, the following were not checked for the
hand-off.

* The sign-off command reads none of the netlists, SPEF or SDC views, nor
  the top's LEF and Liberty. The view checks of section 3.1 read them with
  their own tolerances, which the section derives.
* The Liberty views and the SPEF are both sign-off's extraction. The
  Liberty check reads each view against its netlist within 4 ps (run r23:
  every group passed; the tile's ADC and configuration groups at SS were
  0.18 to 0.24 ps apart).
* DRC ran on 36 of the tile's 70 windows and on 282 of the top's 1,408, and
  LVS traced metal to the cell pins without extracting devices, as the
  sign-off command does for this kit (run r23).

9  Releases
===========

9.1  Release procedure
----------------------

A release is made on a clean clone of one design commit, with an empty
``build/``, in the three steps below. A checkout of the design commit
therefore rebuilds the release.

1. ``make signoff`` rebuilds both levels, runs the sign-off command whole
   on the tile and on the top with ``--record``, collects the hand-off, runs
   the view checks and the own checks, and writes
   ``build/signoff/summary.txt``, which starts with the design commit and
   the state of the tree. In release 1.2 it also applied the channel stop
   ECO to the routed top and signed off the ECO'd top (section 9.5); from
   release 1.3 it signs off ``ddc_top`` built from the RTL.
2. A commit that holds only the new ``runs/signoff.csv`` is made on top of
   the design commit. This is the record commit. Where the record runs
   wrote the committed figures again, it is an empty commit
   (``git commit --allow-empty``).
3. ``make release`` on the same build first checks that the record commit
   differs from the design commit in nothing but ``runs/signoff.csv`` and
   that the tree is clean, and stops otherwise. It then runs the sign-off
   command with ``--release`` on both levels into
   ``build/signoff/release`` and writes the manifest (section 3.2), naming
   both commits, each level's record and release runs with their verdicts,
   and the view checks. It fails if any of them failed or if any view
   differs from the files that they read.

Documents and run records that report the release are committed after the
record commit.

9.2  Release 1.0
----------------

Release 1.0 is the design of commit ``b834c36``, built and signed off in
run r14 before the procedure of section 9.1 was in place. The tile was
built and recorded on a clean clone at ``37ef171``, and the top in the same
clone at ``b834c36``, after the routed ECO had been made to join the north
strip's cut VSS stripe. Only the release make target and that joint
separate the two commits' flows, and the tile's ECO wrote the same
database again, so the tile was not rebuilt. Each level's record went into
a commit of its own (``29c6c24`` for the tile, ``e6c74d3`` for the top), and
each level's release run ran on a clone of its record commit
(``make release-tile``, ``make release-top``). Both levels gave SIGNOFF
PASS in the record runs and with the release bars.

9.3  Release 1.0.1
------------------

Release 1.0.1 is the design of commit ``bc5ec30`` with the record commit
``4a88253``. The record commit is empty because the record runs wrote the
committed ``runs/signoff.csv`` again. Run r15 followed the procedure of
section 9.1 on a clean clone with an empty build folder. ``make signoff``
took 96 minutes and ``make release`` took 45 minutes on the same build. The
RTL is frozen at commit ``3c0b928``, the HB3 rebuild, and no RTL,
constraint or layout script changed since release 1.0.

Both levels are signed off. The tile and the top gave SIGNOFF PASS in the
record runs at ``bc5ec30`` and again with the release bars at ``4a88253``,
with nothing open. Every own check and every view check passed on the same
layouts, the manifest marks every view as a file that a sign-off run or a
view check read, and ``signoff/pending`` holds no row. The release is
tagged ``v1.0.1`` on the record commit where tags are kept, and the commits
that report it change documents and run records only.

The changes since release 1.0 are listed below. Each answers a fault that
the transceiver's intake would have found in the 1.0 hand-off.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The GDS stream follows content like the stages, and writes no time
       into the library header
     - A fresh clone streamed both GDS files again, and two streams of one
       DEF never gave the same bytes, so the 1.0 manifest marked both GDS
       views as differing from what sign-off read
   * - One release procedure, run by ``make signoff`` and ``make release``
       at one design commit (section 9.1)
     - 1.0 was signed off at two commits after partial reruns, and its
       manifest named no sign-off commit
   * - The delivered SPEF is the sign-off run's own extraction
     - The layout tool's SPEF timed the top up to 4.0 ps away from what was
       signed off (run r14)
   * - Checks read the LEF, SDC and Liberty views, the netlists and the SPEF
       (section 3.1)
     - No check read the plain SDC views or the top's LEF and Liberty
   * - The manifest fails on a view that differs from what a run or check
       read, or that nothing read
     - The 1.0 manifest only noted such views
   * - The ``axi``, ``resets`` and ``meeting`` runs of the top bench run on
       the final netlists of both levels
     - They had run only on the RTL and the top's netlists with RTL tiles

9.4  Release 1.1
----------------

Release 1.1 is the design of commit ``61e3c15`` with the record commit
``7063cae``, which holds the top's new rows of ``runs/signoff.csv``; the
tile's rows did not change. Run r16 followed the procedure of section 9.1
on a clean clone with an empty build folder. ``make signoff`` took
84 minutes and ``make release`` took 39 minutes on the same
build. The RTL is still frozen at ``3c0b928``, the testbench is locked, and
the tile's placement, tree and routing are those of release 1.0.1.

Both levels are signed off with the record and with the release bars, and
every own check and view check passed on the same layouts. One target of
the release is open: the 295 hold cells on the ``clk`` and ``axi_aclk``
crossing, whose cause is the 20 ps allowed between the clock ports
(section 10.3), listed in ``signoff/pending`` with its best figure.

The changes since release 1.0.1 are listed below (run r16 gives every
attempt's figures).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The trunk feeds each tile pin and each register group of the top
       from a tap of its column; each clock gate sits in the middle of its
       registers; every group is padded to the latest tile on global
       routes and balanced again on the extracted routed layout
     - One leaf tree over the die left 68.1 ps between communicating
       registers in the top and 56.5 ps across the boundary (now 17.8 and
       18.1 ps), and a mean insertion of 478 ps at SS (now 439 ps)
   * - Scan chains stitched inside one clock branch, with a lockup latch
       at each change of branch and at each tile exit
     - The nearest-flop stitch put 729 hold cells on scan links, 580 of
       them between two branches (now 8)
   * - The ``axi_aclk`` tree copies ``clk``'s path to the first column
     - The crossing registers saw the two clocks through different trees;
       they now meet within 9.3 ps at SS
   * - Hold repaired once, at FF on the routed and extracted layout after
       the balance, aimed 9 ps past the constraints; none at the tree
       stage or global route
     - Repairs on group arrivals up to 45 ps off and on global routes had
       made a third of the top's hold cells; the top has 1,105 against
       2,741
   * - Liberty views of both levels on sign-off's extraction, which the
       hand-off delivers; flat timing also on the delivered netlists and
       SPEF, judged against the specification's skew shares
     - The views were up to 6.7 ps from the delivered SPEF, and flat timing
       read only the layout tool's SPEF against one 100-ps limit
   * - CI places the top on the routed tile's views
     - On the placed tile's views one scan entry missed setup by 21 ps
       after legalisation, and the repair that followed filled the top's
       own regions to 71%, over the floorplan check's 68%

9.5  Release 1.2
----------------

Release 1.2 is the design of commit ``4d4fba6`` with the record commit
``7cb265e``, which adds the rows of the ECO'd top, ``ddc_top-eco``, to
``runs/signoff.csv``; the tile's and release 1.1's top's rows did not
change. Run r17 followed the procedure of section 9.1 on a clean clone
with an empty build folder. ``make signoff`` took 111 minutes and
``make release`` took 46 minutes on the same build.

The release adds the channel stop of section 7.1 (DDC specification,
section 4.9; DDC interface, section 5.7) as a functional ECO on release
1.1's routed top (DDC specification, section 9). The frozen RTL, the
release's scripts and the locked testbench are unchanged, and ``make``
still builds release 1.1's databases; the ECO is a patch to copies of the
RTL and of the top testbench in ``eco/`` and a scripted stage on the routed
top's database. The tile is release 1.1's database, GDS and views in all
sixteen instances. From this release the top's hand-off is the ECO'd top,
built in ``build/ddc_top_eco`` and signed off by the variant
``ddc_top-eco``, whose configuration includes the top's locked limits and
adds a frozen table. Tag ``v1.2`` holds the ECO's stage, that configuration,
the frozen table with its exceptions and the method. From release 1.3 the
channel stop is in the RTL and the top bench, and the top's hand-off is
``ddc_top`` again.

Both levels are signed off with the record and with the release bars, and
every own check and view check passed on the same layouts. The ECO added
950 cells and removed 153, each removal listed with its cause, moved and
resized no release cell and rerouted 2,054 nets; ports, pins, pin order,
outline, placement, the clock tree apart from the 112 new registers, and
M8 and M9 are release 1.1's (run r17). The ECO costs 2.6 ps of setup and
0.7 ps of hold at the top (+16.0 and +4.7 ps) and 1.4 and 0.7 ps flat on
the delivered SPEF (+12.1 and +4.7 ps); run r17 names the paths and the
causes. The crossing-class hold cells of release 1.1 stay open
(``signoff/pending``).

9.6  Release 1.3
----------------

Release 1.3 folds the channel stop into the RTL and the top bench and
rebuilds both levels from the RTL with the repairs, the power recovery and
the final repair of the DDC specification, section 10. Its design commit is
``cd29117`` and its record commit ``536e90c`` (tag ``v1.3``): run r20 ran the
procedure of section 9.1 on a clean clone, ``make signoff`` passed all 23
steps with SIGNOFF PASS on both levels, and ``make release`` passed with the
release bars. Run r20, section 4, gives release 1.3's figures against
release 1.2's.

Two earlier whole runs failed at the top. Run r18 (``24486e1``) failed
``electrical`` (57 pins over the slew limit, mended in ``72902a8``),
``routing`` and ``drc``; run r19 (``2b0c41f``) failed ``lvs`` (one short) and
``drc`` (two V2 spacing markers), where the top's router ran along tile 8's
edge band onto a pin stub that the abstract did not show. Closing the band
but for a column at each pin (``27f0534``, ``ec43bce``) left the top's
detailed route with 2,977 violations and was taken back out (``2f3afba``).
``cd29117`` writes each stub as an obstruction from two pitches past its
pin and closes the band below the pin layers (run r20, section 3).

One target of the release is missed: flat setup on the delivered files,
+5.52 ps against at least +8.2 ps (section 10.3), listed in
``signoff/pending``. After the release, ``ff171a9`` raises the top's final
setup margin to 16 ps for it, and run r21 (``make signoff`` on a clean
clone, no release) read +9.78 ps; release 1.3.1 carries it (section 9.7).

For the transceiver, the abstracts of release 1.3 differ from release 1.2's
at the edges: the vias of each 1-um edge band are written as obstructions on
the cut layers V1 to V4; the layers below the lowest pin layer (M1 and M2 of
the tile, M1 to M3 of the top) are closed over the whole block; and each
signal pin's own wire running on inward from the pin is an obstruction from
two of its layer's pitches past the pin's inner end (M3 0.072 um, M4 and M5
0.096 um, M6 and M7 0.128 um). The gap between holds only the pin's own
metal and is shorter than any shape of another net with its end-to-end
spacing.

The changes since release 1.2 are listed below, with run r20's figures (run
r18 gives every attempt of the repairs and the recovery).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The channel stop in ``rtl/`` and ``tb/``; the ECO stage, its
       configuration and frozen table off main (tag ``v1.2``)
     - The top is built from its source again, and the locked bench is
       release 1.2's
   * - A formal proof of the channel stop's parity invariant and of the
       surviving mutant's equivalence
     - The mutant's equivalence rested on reasoning
   * - Repairs before routing on the failing ends, cones put back
     - The stock repair sized every cell: the top's own regions reached
       67.7% at placement (now 61.7%) and 68.2% final (now 63.2%)
   * - Power recovery between global and detailed routing
     - Power 293.7 to 284.301 mW (target 284.9), the tile's SLVT share
       25.6% to 14.0%
   * - The final hold and setup repair on sign-off's extraction, in two
       passes, with derived margins
     - The layout tool's extraction read some paths 2.5 to 5.7 ps above
       sign-off, and a 9-ps guard stood in for the gap; the top's hold at
       FF is +6.7 ps (was +4.707)
   * - A hold exception on the AXI command fields into the register file
     - Most of release 1.2's 319 crossing hold cells served paths that the
       handshake keeps stable; the crossing holds 92 and the top 854 hold
       cells (were 319 and 1,134). Release 1.3.1 restores the check
       (section 9.7)
   * - Pin stubs as obstructions from two pitches past the pin; the edge
       band closed below the pin layers (``cd29117``)
     - Runs r18 and r19 failed the top's ``routing``, ``lvs`` and ``drc``
       where its router ran along a tile's edge band

9.7  Release 1.3.1
------------------

Release 1.3.1 mends a fault of the top's RTL and one of its constraints, and
carries the top's final setup margin of 16 ps. Its design commit is
``60d59ad`` and its record commit ``af8f825`` (tag ``v1.3.1``): run r23 ran
the procedure of section 9.1 on a clean clone, ``make signoff`` passed all
23 steps with SIGNOFF PASS on both levels, and ``make release`` passed with
the release bars. Section 8 gives its hand-off record. Every target of
release 1.3 is met in it, flat setup on the delivered files included.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The source select's copies of the source run with the half's run,
       from a register of their own, and not with the channel's gate
       (DDC specification, section 4.3)
     - A channel resumed after a SOURCE load took its first two words from
       the ADC in force before the stop (DDC interface, section 5.3); the
       top bench's ``stop_source`` case failed with 76 errors before the mend
   * - The hold check on the AXI slave's command fields into the register
       file's copies is restored (DDC specification, section 6)
     - In scan capture the fields can change at the copies' capture edge,
       so the handshake that the exception rested on does not hold; the
       crossing holds 227 hold cells (92 in release 1.3)
   * - The top's final setup margin is 16 ps (``ff171a9``)
     - Flat setup on the delivered files was +5.52 ps in release 1.3; it is
       +12.33 ps
   * - The routed repairs read sign-off's extraction before the
       constraints (``1c87875``)
     - The port budgets count from the register nearest the mean clock
       arrival, chosen when the SDC is read; run r22 (``ef8b869``) reached
       sign-off with the top's hold at FF at +1.381 ps where the repair had
       seen +6.77 ps

The DDC interface was corrected at the same time: the ready signals after a
two-cycle AXI reset that follows a write's handover (section 5.5), and
eight timings and rules that it did not state (sections 4.2, 5.4, 5.5,
5.7, 6.4 and 7). The design behaves as before in each of them.

For the transceiver, the delivered SDC views time every path between
``clk`` and ``axi_aclk`` for hold, so a scan capture cycle that clocks both
needs no condition of its own.

10  Known weaknesses
====================

The weaknesses below remain in release 1.3.1. None of them is open in
sign-off or the hand-off, and each stays listed until it is answered.
Release 1.3.1 answered release 1.3's missed flat setup target on the
delivered files (section 10.3), and the weakness that the crossing's hold
exception rested on assertions in the RTL, since the exception is gone.
Release 1.3 answered four of release 1.2's: the channel stop mutant is
proved equivalent (DDC specification, section 4.9), the routed repairs read
sign-off's extraction with derived margins in place of a 9-ps guard, the
place stage's repair no longer sizes every cell, and the ECO's cells
outside the fences are gone with the ECO.

10.1  Verification
------------------

The tile's one surviving mutant, the mixer's saturation constant, cannot
be reached by any legal input, because the mixer's rounded product never
exceeds 32,752 in magnitude. The top's bench catches all 30 and 20 of its
draw.

The power-up idle case of the power ratio starts the datapath from unknown
state. Its cells with an unknown pin read no state-dependent leakage, so
the case reads 0.77 mW less leakage than the run-low case at the same
dynamic power (run r18, section 4); the ratio that is judged is the larger
of the two, the run-low case with every pipeline filled.

The workload's stimulus sets channel 15's FREQ to 0x7FFFFFFF, which moves
each lane's phase by 4 LSB a cycle, so that tile's NCO table and Q rail
hardly switch and it draws 10.7 mW against about 17.5 mW for the others in
the flat power check (run r18, section 4). Sign-off counts every tile with
the tile's own run, so its figure is not affected; the flat check's
full-load reference is about 6.9 mW under sixteen busy channels. The
stimulus is locked.

10.2  Scan and reset
--------------------

The registers on ``axi_aclk`` share scan chain 0 behind a lockup latch,
because every ``scan_in`` port enters a tile.

After a two-cycle core reset whose first edge falls on an ``axi_aclk``
edge, an access in the first cycle after the reset is answered with SLVERR
(DDC interface, section 5.4).

10.3  Timing and clock
----------------------

The window of the ADC inputs at sign-off is setup +38.2 ps at SS on
``adc0_data[46]`` and hold +6.8 ps at FF on ``adc3_data[3]`` (run r23; +12.3
and +6.7 ps in release 1.3). The ADC ingress branches are balanced 12 ps
ahead of the others, which moves the window toward setup, where a hold cell
costs 1.6 times its FF delay. The ADC ends read up to 14.1 ps lower at
sign-off than on the global routes (run r18), which sets the top's recovery
margin.

The port budgets count from the register nearest the mean clock arrival,
which the SDC chooses when a session reads it. In the flat session that is a
tile's register, since the tiles' registers outnumber the top's, and in the
top alone a register of the top; the top's final setup margin of 16 ps
covers the 6.82-ps difference that release 1.3 measured on ``adc0_valid``
(DDC specification, section 10), and flat timing on the delivered files
reads +12.33 ps, inside a tile (run r23). The routed repairs read sign-off's
extraction before the SDC, so they choose the register that sign-off takes;
before ``1c87875`` they chose on the layout tool's estimates, 6 ps apart at
FF in run r22. The delivered SDC views name the register that their own
session chose (``g_tile[8].u_source_select.selected[24]`` in run r23), so a
transceiver that times the top with them reads the top's own budgets.

The top holds 1,025 hold cells in run r23 (854 in release 1.3, 1,134 in
release 1.2): 624 on the ADC inputs, 227 on the ``clk`` and ``axi_aclk``
crossing, 1 on a scan link and 173 on other paths. The crossing's cells sit
on the AXI command fields into the register file's copies, on the read-back
data into the slave and on the request, acknowledge and flag links, each of
which keeps its hold check. The ADC inputs hold 60 more cells than in
release 1.3, since the routed repairs now count the inputs from sign-off's
reference register.

The sign-off command's clock skew figure over all the top's clock pins is
228.6 ps at SS in run r23 (229.2 ps in release 1.3), because it counts the scan lockup
latches: those at the tile exits take the column net ahead of the tile tap,
and some of those between two branches sit on a late branch. Flat timing
judges the skew between communicating registers against the shares of the
DDC specification, section 6.

The recovery's and the final repair's margins rest on gaps measured in the
attempts of one run (DDC specification, section 10): the tile's latest ends
read 2.0 ps or more above the global-route estimate at sign-off, and the
top's ADC inputs up to 14.1 ps below it. A layout whose gaps differ would
need them measured again.

The tile's configuration inputs into ``u_ctrl`` have the least setup of
the tile (+11.5 ps at SS in run r18): their capture registers hang on the tree's free
branch, about 28 ps ahead of the mean arrival from which the port budgets
count, and three hold cells on each keep the hold window at FF. The final
repair sized those paths' cells on sign-off's extraction.

The skew shares of the DDC specification, section 6, are at the first split
again (20 ps in a tile, 40 ps for the top's tree, 20 ps of mismatch and a
20-ps reserve), and the flat timing check judges each share.

10.4  Power grid
----------------

Sign-off's IR solver loads each tile's current at one node on each of its
M5 supply straps, on the tile's middle row. The top's figure is therefore
pessimistic at the tiles and depends on the distance of the bump rows from
those rows (runs r09, r13). The 60-um bump pitch of section 5 is the
condition, and 62 um passed on the r10 layout while 64 um failed.

The north strip's VSS stripe is a clipped 0.1-um sliver, which the routed
setup repair joins where the grid generator cut it (run r14). The grid's
pattern itself was not changed.

10.5  Sign-off and views
------------------------

DRC runs on the windows that the sign-off command draws, and LVS traces
metal to the cell pins without extracting devices (section 8.4).

The Liberty views, the delivered SPEF and, from release 1.3, the routed
repairs all read the sign-off command's extraction (section 3; DDC
specification, section 10). Flat timing runs on both the layout tool's SPEF
and the delivered netlists and SPEF, which the transceiver will time.

The SDC view check accepts a worst setup slack up to 30 ps below
sign-off's, because the layout tool's timer reads output delays against a
reference pin and some coupled nets more pessimistically than sign-off's
timer (section 3.1). A setup budget that is too large by less than that is
not seen.

The layout tool's abstract writer keeps a DEF's absolute coordinates when
the die does not start at the origin. Both levels start at the origin, and
the LEF view check would fail such an abstract.

The abstracts' edge band is answered in release 1.3 (runs r18 to r20):
each signal pin's in-line stub is an obstruction from two pitches past the
pin, and the band is closed below the pin layers (section 9.6). The gap of
72 to 128 nm left open at each stub rests on the technology LEF's
end-to-end spacing, minimum area and end-of-line keep-out; sign-off's DRC
deck passed run r20's top, and whether another parent's router could reach
a gap through a rule that the LEF lacks was not probed.

From the ``handoff`` step on, ``make signoff`` no longer rebuilds the routed
repair stages (``be7c26e``): in run r20 ``handoff`` took 20 s, against 994 s
in run r18.

A clean ``make build/ddc_top/final.def`` stops at the top's first sign-off
extraction when the tile's TT view has not been made, since that
extraction's rule does not name the tile's views. ``make signoff`` and
``make`` build the tile's views first and are not affected.
