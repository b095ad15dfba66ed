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
level must meet and the views it receives.

The top is a rectangle of 669.3 x 223.3 um (run r10) with the tiles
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
The insertion delay range at each corner is an integration condition. The
recorded run r10 measured it as listed below, midway between the early and
late arrivals, with the layout tool's extraction of the final layouts
timed flat across the hierarchy. Sign-off's own extraction puts the mean
arrival at the top's port registers at 573 ps at SS, 440 ps at TT and 363 ps
at FF.

================================  ===============  ===============
Clock arrival from the clk port   SS               FF
================================  ===============  ===============
Tile clock pins                   366 to 400 ps    240 to 258 ps
Registers inside the tiles        537 to 574 ps    340 to 362 ps
Top's own registers (mean)        503 to 589 ps    316 to 371 ps
                                  (558 ps)         (348 ps)
``axi_aclk`` registers            584 to 585 ps    339 to 341 ps
================================  ===============  ===============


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

``make`` (target ``handoff``) builds both levels from one rebuild and
collects their views in ``build/handoff/ddc_tile`` and
``build/handoff/ddc_top``, listed below.

================  ==================================================
View              Contents
================  ==================================================
GDS               the level merged with the kit's cells (the top with
                  the tile's GDS)
LEF               abstract of the level, pins on M3 and M5 (tile) or
                  M4 to M7 (top), supplies on M5 (tile) or M9 (top)
Liberty           timing views at SS (0.63 V, 100 C), TT (0.70 V,
                  25 C) and FF (0.77 V, 0 C)
Netlist           final gate-level Verilog with scan chains
SPEF              parasitics extracted from the final layout
SDC               plain constraints of ``func`` and ``shift``, with
                  the port budgets counted from the built tree
================  ==================================================

Each Liberty view is written from the final database in a session of its
own with one corner loaded, and with no driving cell on the inputs, because
a driver in the constraints would otherwise be counted into every arc of
the view. The transceiver's timing run supplies its own drivers. CI routes
nothing, so it builds the tile's views from the placed tile for the top's
early run. Views of the placed tile are planning views and are never
handed over.

4  Pins and floorplan
=====================

The pin sides of ``ddc_top`` are listed below. The transceiver should place
the block so that its own routes reach these edges directly.

=====================================================  ==========================
Ports                                                  Edge
=====================================================  ==========================
``adc0`` to ``adc3`` data and valid                    south, centre
``jesd_data``, ``jesd_valid``                          north, above each tile
                                                       column
``s_axi_*``, ``run_en``, ``nco_sync``, clocks, resets  west, at spine height
``scan_en``, ``scan_in``, ``scan_out``                 west
=====================================================  ==========================

Inside the top the tiles sit in two rows with a 12-um spine between them.
Tile *i* sits in column *i* / 2 (rounded down) counted from the west, in the
south row for even *i* and in the north row for odd *i*, and its JESD pins
are placed above its column. The south row is placed R0 and the north row
MX, so every tile's pins lie on its edge facing the spine. The clock enters
at the west edge at spine height.

5  Power
========

The static IR-drop limit of 3% per rail is shared between the two levels,
because their drops add. The tile is allowed 0.5% from its M5 straps and the
top 2.5% from its feed points to the tile pins.

The top is fed from the transceiver's bump grid through its M9 straps,
which alternate VDD and VSS every 3 um (2 um wide). The feed points that
sign-off uses are those of the bump map below, and the transceiver must
place its VDD and VSS bumps at these places or closer together.

==========================  ==================================================
Item                        Condition
==========================  ==================================================
VDD bumps                   16-um pads on a 48-um square grid, centred on the
                            die
VSS bumps                   the same grid moved by 24 um in x and in y
Each bump                   centred on the nearest M9 strap of its net, and
                            joined to every strap of that net under the pad
Feed points (generated)     ``signoff/ddc_top_power.toml``, 1,554 for VDD and
                            1,512 for VSS
==========================  ==================================================

With these bumps the top drops 1.44% on VDD and 1.94% on VSS at 0.38 W
(run r10), against its 2.5% share. The 150-um feed pitch of the plan
failed in run r07 (39.2% and 21.7%), because the top draws 2.6 W/mm2
through thin M8 and M9 layers. In the trials of run r09, bump pitches of
32, 40 and 48 um gave drops within 0.1 point of each other, because the via
stacks into the tiles decide the figure below about 50 um. No pitch above
48 um has been run with the final grid, so 48 um is the condition until a
run shows more.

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

8  Status
=========

Every item of the hand-off is delivered by run r10. The figures that the
transceiver depends on are listed below with their state.

=====================================================  ===================================
Item                                                   State
=====================================================  ===================================
GDS, LEF, Liberty, netlists, SPEF and SDC of both      built by ``make`` and signed off
levels                                                 (run r10)
Insertion delay range per corner                       measured, run r10 (section 2.2)
Bump grid for the top's 2.5% share                     48 um with 16-um pads, run r10
                                                       (section 5)
``NUM_TILES``                                          16, decided from the first
                                                       placed tile (run r03)
Outline of the top                                     669.3 x 223.3 um (run r10)
Pin places of the top                                  as built (section 4)
Idle-to-full-load power ratio                          2.90% with run dropped after the
                                                       fill, 2.72% with run low from
                                                       power-up (run r10 layout)
Sign-off of both levels                                SIGNOFF PASS (run r10)
=====================================================  ===================================
