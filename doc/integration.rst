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

The top is a rectangle of about 665 x 216 um (planned outline) with the tiles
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
r07 of the routed top measured it as listed below, with the sign-off
extraction. It is the first routed top, so the figures are preliminary until
a recorded sign-off run of the top confirms them.

================================  ===============  ===============
Clock arrival from the clk port   SS               FF
================================  ===============  ===============
Tile clock pins                   348 to 372 ps    226 to 239 ps
Registers inside the tiles        514 to 538 ps    328 to 341 ps
Top's own registers (mean)        483 to 564 ps    310 to 358 ps
                                  (533 ps)         (338 ps)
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

The views handed to the transceiver's top level are listed below. Each is
built by the repository's Makefile from one full rebuild. The SDC files are
in the repository now, and every other view waits for the first routed
database of each level.

================  ==================================================  ==========
View              Contents                                            Status
================  ==================================================  ==========
GDS               ``ddc_tile`` and ``ddc_top``, merged with the        pending
                  kit's cells
LEF               abstract of ``ddc_tile`` and of ``ddc_top``          pending
Liberty           timing views of both levels at SS (0.63 V, 100 C),   pending
                  TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
Netlist           final gate-level Verilog of both levels, with scan   pending
                  chains
SPEF              extracted parasitics of both levels per corner       pending
SDC               ``func`` and ``shift`` constraints of both levels    in source
================  ==================================================  ==========

The Makefile writes the tile's LEF and its SS, TT and FF Liberty from the
final, routed and filled tile (target ``tile-views``), with the parasitics
extracted from its wires, and the top is floorplanned and placed against
these. CI routes nothing, so it builds the same views from the placed tile
for the top's early run. Views of the placed tile are planning views and are
never handed over.

The Liberty views are written with no driving cell on the inputs, because a
driver in the constraints would otherwise be counted into every arc of the
view. The transceiver's timing run supplies its own drivers.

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

The top is fed at points on its M9 straps, on the transceiver's bump grid.
The transceiver must place VDD and VSS feed points no further apart than the
largest pitch at which the top meets its 2.5% share. That pitch is estimated
at about 150 um on the M8 and M9 mesh. The top's first IR run (run r07)
does not confirm it: with one feed point per rail every 162 um by 150 um on
the 1.6-um M9 straps, the drop reached 39.2% on VDD and 21.7% on VSS at
about 0.38 W. The mesh and this pitch are being planned again, and the
condition stands open (section 8). The estimate is scaled from the architecture's
figure of 15 to 22 mV at feed pitches of 210 to 280 um with about 0.2 W in
the top. The drop grows roughly with the square of the pitch, which gives
about 6 to 8 mV at 150 um, under half of the 17.5 mV share at 0.70 V, with
the rest left for the via stacks down to the tiles.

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

8  Pending items
================

The items below are not delivered yet. Every figure in this document that
no run has produced is a planned value or an estimate.

=====================================================  ===================================
Item                                                   State
=====================================================  ===================================
GDS, LEF, Liberty, netlists and SPEF of both levels    built by make, not yet signed off
Insertion delay range per corner                       preliminary, run r07 (section 2.2)
Largest feed pitch for the top's 2.5% share            open, 150 um failed in run r07
``NUM_TILES``                                          16, decided from the first
                                                       placed tile (run r03)
Outline of the top                                     669.3 x 223.3 um (run r02b)
Pin places of the top                                  planned sides (section 4)
Idle-to-full-load power ratio                          pending, routed top
Sign-off of both levels                                tile passed (run r08), top
                                                       failed ir and drc (run r07)
=====================================================  ===================================
