=============
Design review
=============

1  Scope
========

The DDC architecture was reviewed before any design work, against the
requirements alone, by working concrete cases through the plan and
recomputing its budgets. Each finding below was shown with a failing case.
The architecture was then changed, and the revised plan was reviewed again
in the same way, which gave three further findings (S1 to S3).

Budgets that were recomputed and found sound are the decimation rates and
the 552.96 MS/s output, the filter lengths, the group delay of 20.25 cycles,
the 19-register ADC path against the limit of 24, the four-edge control
path, the outline and tile aspect, pin pitch on every edge, M6 and M7
capacity over the tiles, every port budget at SS, the spine broadcast delay,
skew across the hierarchy, the idle power ratio and the SLVT cap.

2  Findings
===========

The findings, their fixes and the test or run that covers each are listed
below. Bench runs are named by their ``+test`` argument, which also names
their vector file in ``tests/cases``. The table names the coverage only, and
the results of these tests and runs are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Power-up with ``rst_n`` and ``run_en`` both low. The gated NCO,
       settings, HB3 phase and valid registers see no edge, so their
       synchronous reset never acts and ``jesd_valid`` is unknown after
       reset.
     - high
     - Registers with a reset or a configuration write are on the free clock
       or behind a gate whose enable includes the registered reset.
     - Four-state simulation with run low through reset. Top bench
       ``+test=latency`` (reset with run low, then the NCO phase checked
       through the output) and ``+test=pause``. Tile bench ``+test=reset``
       (reset with run low throughout).
   * - R2
     - A FREQ write during calibration reaches a tile whose staged register
       is gated off. The next sync loads the old value while read-back shows
       the new one.
     - high
     - The tile's input registers, staged settings and run, sync and reset
       handling are on the free clock.
     - Tile bench ``+test=control`` (writes and a sync with run low, then
       compared with the model). Top bench ``+test=axi`` (writes with run
       low) and ``+test=hop_runlow``.
   * - R3
     - Two tiles moved to one source with the same FREQ and PHASE are synced
       with run low. The NCOs load but the frozen source selects do not, so
       the tiles mix different ADCs after run rises.
     - high
     - Staged and active SOURCE registers are on the free clock and load on
       sync.
     - Top bench ``+test=hop_runlow`` (all tiles moved to one source and
       synced inside a run-low window).
   * - R4
     - After an odd-length calibration, a sync that resets the HB3 phase
       leaves one gap of 1 or 3 cycles, and a 1,000-cycle window then holds
       499 outputs.
     - medium
     - The HB3 phase is set by ``rst_n`` alone and stops with run. All tiles
       share the reset and run trees.
     - Tile bench check that valid words are two datapath edges apart, in
       every run. Tile ``+test=control``, top ``+test=stops``, ``+test=hop``
       and ``+test=pause``.
   * - R5
     - A freeze that starts with ``out_valid`` high holds ``jesd_valid`` high
       for the whole calibration. The egress took its run copy one edge
       earlier than the tile, so every pause lost or repeated one word.
     - high
     - Valid comes from a run-state register on the free clock and is low
       while frozen. Every datapath group takes its run copy from the same
       depth of the control tree.
     - Tile bench ``+test=control`` (pauses of one to six cycles, compared
       with the model). Top bench ``+test=stops`` (pauses compared word for
       word with a pass without pauses) and ``+test=pause``.
   * - R6
     - A larger tile than planned makes 14 or 15 tiles nearer the 480,000
       placed cells than 16, and two rows of eight with sixteen JESD words
       then no longer hold.
     - medium
     - ``NUM_TILES`` (12 to 16) is decided from the first placed tile. The
       floorplan places two rows of ceil(N/2) and floor(N/2) and the JESD
       port carries N words. A value other than 16 is reviewed again.
     - Run record of the cell count and the floorplan run at the chosen
       count.
   * - R7
     - A write handed to the core waits about four clocks for the tile, and
       ``axi_aresetn`` pulses meanwhile. The idle slave accepts a second
       write, which is lost or answered before it lands.
     - medium
     - A command handed over before an AXI reset completes in the core
       without a response. The slave holds AWREADY and ARREADY low until the
       core is idle.
     - Top bench ``+test=resets`` (AXI reset alone while a write waits on the
       core, with an access in the first cycle after it).
   * - R8
     - A one-cycle ``rst_n`` falls between two AXI clock edges, so the slave
       answers OKAY to a write that the reset cleared.
     - low
     - Each reset is held for at least two cycles of its clock. The slave
       sees a core-reset status stretched over the control tree's four
       edges.
     - Top bench ``+test=resets`` (two-cycle core reset in the cycle the
       slave takes a write, with accesses in the first cycle after it).
       Reset-width assertions in the control tree and the AXI slave.
   * - R9
     - About 31,900 um² lies outside the tiles and the top's cells take about
       2,100 um² (6.6%), so the top cannot start at 58% over the channels.
     - high
     - The top's cells are placed only in defined regions (west block, spine
       band, ADC cluster, north band) sized at 58%, with blockages elsewhere.
       Utilization is measured over those regions.
     - Floorplan check in CI (``scripts/check_floorplan.py``). Figure of
       ``scripts/utilization.py`` in the run record.
   * - R10
     - With about 0.2 W in the top, an M8 and M9 mesh with VDD feeds 210 to
       280 um apart drops 15 to 22 mV, above the top's share, while the tile
       drops about 0.03%.
     - medium
     - Static IR is shared as 0.5% in the tile and 2.5% in the top. The
       integration notes state the largest feed pitch as a condition. M7
       straps may be added over the tiles.
     - Sign-off IR check at both levels, with the feed points of the
       integration notes. The 150-um pitch failed (run r07), and 48-um
       bumps with the grid of run r09 meet the share.
   * - S1
     - A run stop at one output parity. The JESD register does not take word
       W at the stop edge while ``out_valid`` falls, so W leaves with valid
       low after the resume. One word is lost in every tile at every such
       stop.
     - high
     - ``out_valid`` and ``out_data`` hold together while stopped, and only
       ``jesd_valid`` is masked at the JESD output (``jesd_valid`` loads the
       run state and ``out_valid``).
     - Top bench ``+test=stops`` (stops and resumes at both output phases,
       compared word for word with a pass without pauses). Tile bench
       ``+test=control``.
   * - S2
     - The skew between the ``clk`` and ``axi_aclk`` ports was neither
       bounded nor timed, so the crossing between the two domains could
       fail in the transceiver while passing here.
     - medium
     - The largest skew between the two clock ports is an integration
       condition, and the constraints add it to the setup and hold
       uncertainty of paths between the clocks in both directions.
     - Sign-off timing of the top in the functional mode at every corner.
   * - S3
     - Port budgets were written as if the clock arrived at the port
       registers with no delay, so the block's own insertion delay was
       missing from every budget.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       and the transceiver aligns its clock to that arrival. The insertion
       delay range per corner is an integration condition taken from the
       clock-tree run.
     - Sign-off timing of port budgets and port-register skew at both
       levels. Clock-tree run record with the insertion delay per corner.

3  Review of the HB3 change
===========================

HB3 was rebuilt as a two-branch polyphase decimator that computes only the
delivered words (finding L1 below). The changed part of the plan was
reviewed before the RTL was written, against the requirements alone, in the
same way as the plan itself. The findings are listed below. An edge n is a
datapath edge counted from the reset, and a gate enabled by ``run`` and the
output phase passes even n, by ``run`` and its inverse odd n.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan named no gate phase for the hold register and the chain,
       and no chain position for the centre tap. With the chain on the
       wrong phase, a delivered word pairs with the next word, and either
       ``out_data`` at even n holds z of the word accepted at n - 18 or HB3
       needs a fifth stage (latency 20).
     - medium
     - The specification states the assignment (section 2.5). The hold
       register takes the delivered word's y2 at even edges, the chain and
       the output register step at odd edges, and the centre product enters
       the register nine steps before the accumulator. Products feed the
       chain straight from the hold register, so HB3 keeps four edges.
     - Tile bench (every run, bit-exact against the model), top bench
       ``+test=latency`` (19 cycles). A copy with the two enables swapped
       fails the tile's tone run from cycle 72.
   * - H2
     - One gate per rail cannot clock registers of both phases. Either a
       two-clock path is timed in one clock with a written multicycle, or
       registers of one phase run on the full-rate gate for data that
       changes every second edge.
     - medium
     - Two gates per rail, one for each phase. Every path stays a
       single-cycle path, and no multicycle is written.
     - Sign-off timing of the tile at SS and FF.
   * - H3
     - The centre register now adds three operands in one clock, one
       carry-save level more than any other chain register.
     - low
     - None needed while it meets timing with margin.
     - Sign-off setup of the tile at SS (the register ends at +39.6 ps in
       run r11).
   * - H4
     - ``out_valid`` frozen high through a run pause would let the transport
       take one word several times.
     - medium
     - None in HB3: ``jesd_valid`` loads the run state and ``out_valid``
       (finding S1), so each word is presented for one cycle.
     - Top bench ``+test=stops`` and ``+test=pause``.
   * - H5
     - The output phase and the pairing rest on ``rst_n`` alone. A tile whose
       reset released one clock late would deliver the other parity.
     - high unless distributed
     - None needed: ``rst_n`` passes the same three-register control tree as
       ``run_en`` and ``nco_sync`` and acts at the same edge in every tile
       (specification, section 4.1).
     - Top bench ``+test=resets`` and ``+test=hop``, flat timing of the top.
   * - H6
     - After scan shift, the output phase and the fill count hold scan data.
       Without a reset, ``out_valid`` could rise over unfilled windows.
     - low
     - Functional operation after scan begins with a reset (specification,
       section 4.4).
     - Scan shift simulation of both levels.
   * - H7
     - Full-load power falls much more than run-low power, so the
       idle-to-full ratio rises.
     - low
     - None needed if the ratio stays inside 15%.
     - Idle power check on the routed top, both run-low cases.
   * - H8
     - The centre product passes from branch B into branch A but no partial
       sum passes back, so "to one another" holds in one direction.
     - low
     - The centre adder is read as branch B's: the partial sum of the
       register before it enters branch B, takes the centre product and
       returns to branch A. The cells are the same.
     - Specification, section 2.5. Tile bench.

The cases that showed no fault were the index arithmetic of both branches
(the sum equals z[w] exactly and fits 32 bits), run pauses of odd and even
length between the hold and the chain step, resets with run high and low
against the fill count (the chain is clean from edge 38, the output from
40, against 64), the hop bound of 29 words, scan shift with every gate open,
and the latency of 19 cycles.

4  Review of the first implementation
=====================================

After run r10 signed off both levels, the implementation was reviewed
against the requirements from its documents, constraints, RTL and layout
pictures, without running the flow. Each finding below was the written
reason for the change that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - HB3 computed every word, and half its chain registers were plain
       delays at the zero taps. The words of the other parity were never
       delivered, so half the chain's activity and area in all 32 rails
       served no function, and requirement 2 asks for a polyphase structure.
     - medium
     - HB3 is a two-branch polyphase decimator at the output rate behind
       its own gates (section 3). The tile went from 23,597 to 21,487
       synthesized cells, its die from 7,164.6 to 6,332.7 um2 and its
       workload power from 22.5 to 17.1 mW.
     - Run r11. Both benches with coverage and mutants. Run r14.
   * - L2
     - The ADC inputs signed off at +0.3 ps setup (SS) and +2.8 ps hold
       (FF), a window set by hold cells that an ECO tuned. The cause is the
       5% derate on about 580 ps of clock to the ingress registers, which
       the reference register of the port budget does not share.
     - high
     - ``clk`` enters on the south edge between the ADC buses and its trunk
       rises up the middle channel to the spine, so the farthest tile is
       half as far from the root and the top's insertion fell by about
       100 ps. The routed ECO loads one corner per session, as sign-off
       does, since with both corners loaded it took another reference
       register, and aims the ADC setup at 12 ps.
     - Run r12 (attempts a to e with their paths and tree reports), run
       r14.
   * - L3
     - 2,291 hold cells at the tree stage and 2,907 at global route, about
       a quarter of the top's placed cells.
     - medium
     - The hold cells were classed by path (``make report-hold-cells``). Most
       of those added at global route padded ends that already met the
       margin, so that repair now pads only the ends below its margin (12 ps
       at the top). The top's final hold cells fell from 3,930 to 2,860.
       Scan links between clock branches and the AXI crossing keep most of
       the rest.
     - Run r12, run r14.
   * - L4
     - The skew split of the specification (40 ps in the top's tree, 20 ps
       of mismatch) was exceeded: 63.3 ps and 55.2 ps in run r10, within
       the 100 ps total.
     - low
     - Measured again after L2: 68.1 ps inside the top, 56.5 ps across the
       boundary, 14.2 ps in a tile. The tree does not meet the first split,
       so the specification derives the split from the layout (20 ps in
       the tile, 70 ps for the top's tree, 10 ps of mismatch), with the
       100-ps total unchanged (section 6).
     - Flat timing check of run r14.
   * - L5
     - The run-low power case held run low from power-up, so the datapath
       registers were unknown and the ratio rested on X values.
     - medium
     - New top bench run ``runlow``: the workload fills every pipeline, then
       run drops on a delivered word while the ADC inputs keep changing. The
       idle power check judges the larger of the two ratios.
     - Idle power check (both cases). Top bench ``+test=runlow``.
   * - L6
     - The integration notes required a 48-um bump pitch per rail, tighter
       than the design needs, which is a cost to the transceiver.
     - low
     - The top's IR check was run on the final grid at coarser pitches, and
       the coarsest pitch that meets the 2.5% share is the condition.
     - Run r13, run r14.

5  Review of the revised clocking plan
======================================

Before the top's clock structure was rebuilt for release 1.1, the revised
clocking section of the specification was reviewed against the
requirements in a review kept apart from its writing, which worked concrete
cases through the plan and reported only faults that could be shown. The
findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The skew table gave 20, 40 and 20 ps with a total of 100 ps, so the
       parts did not add up, and it did not say which parts a path between
       a top register and a tile register is held to.
     - medium
     - The table has a reserve of 20 ps, and the text states the share for
       each kind of pair (40 ps in the top, 60 ps across the boundary,
       20 ps in a tile), measured over communicating pairs only at SS and
       FF.
     - Flat timing check, which judges each share (run r16).
   * - C2
     - The plan claimed a spread of at most 20 ps at the port registers at
       every corner, while the balance is done at SS only, and the JESD
       valid registers are free registers on a branch apart from the
       egress gates.
     - medium
     - The specification states sign-off's bound (45.2 ps), aims at
       20 ps, and leaves the FF figure to measurement. The sign-off
       figures at SS, TT and FF are recorded.
     - Sign-off clocks check at SS, TT and FF (run r16).
   * - C3
     - Nothing bounded the target arrival T. A top group far later than
       the tiles pads every other group, and each picosecond costs each
       port path 0.05 ps through the 5% derate. The ADC inputs had 8.2 ps
       of setup in flat timing.
     - medium
     - Each clock gate moves to the middle of its registers before its
       leaf tree is built, which took T from 511 to 488 ps at the tree
       stage and the mean arrival at the top's registers from 459 to
       439 ps (flat, SS). T is then the latest tile's arrival, and a top
       group that is later still is left late: with T set by a source
       select spread along the spine (543.8 ps) the mean was 485.9 ps,
       and with T at the latest tile (496.5 ps) it is 439.4 ps. The run
       record gives T against the latest tile.
     - Tree stage report and flat timing (run r16, attempts a1, a2, a6
       and a7).
   * - C4
     - The interface document said the ``axi_aclk`` registers are on chains
       of their own, while every ``scan_in`` port enters a tile and they
       end chain 0 behind a lockup latch.
     - low
     - The interface document now states chain 0 and its lockup latch.
     - Scan shift simulation of the top (run r16).
   * - C5
     - The plan claimed that the two clocks track each other at every
       corner at the crossing registers, but no per-corner figure existed,
       and the leaf trees and pads of the two branches still differ.
     - low
     - The claim is narrowed to the trunk copy, and the residual skew at
       the crossing registers is given at SS, TT and FF in the
       integration notes.
     - Flat timing of run r16.

6  Review of the channel stop plan
==================================

Before the channel stop of release 1.2 was implemented, its sections of the
specification (4.9 and 9) and of the interface document (5.7, 6 and 7) were
reviewed against the requirements and the change request, in a review kept
apart from their writing. The review worked concrete cases edge by edge
against the release's RTL, vectors and routed top. The findings and their
fixes are listed below; the cases that the review worked and found sound
follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release's workload vectors write 0xFFFFFFFF to offset 0x03C and
       read it back as 0. On the 1.2 design the sync at cycle 1289 stops
       channel 3, lane 3 stops delivering, the read returns 1, and the
       power of the workload would be taken with one tile stopped.
     - high
     - The release 1.2 testbench reads a copy of the workload's AXI file
       under a new name, written by the vector generator, whose write to
       0x03C is 0xFFFFFFFE, so every channel runs and the read-back still
       tests that bits 31:1 read as zero. The axi run writes bit 0 as 0 to
       CONTROL and expects the 1.2 answers.
     - Workload, runlow and axi runs of the release 1.2 testbench (run
       r17).
   * - E2
     - The parity of missed edges was defined as edges the tile missed, so
       an extra edge taken after a resume loaded while run was low was not
       counted, and a later even stop would then add a wrong extra edge.
       Whether edge Er + 2 counts, and whether the extra edge needs run,
       was not said.
     - high
     - The parity is that of the difference between the half's and the
       tile's datapath edges, toggled at every edge where the two run
       inputs differ. The decision adds the half's run for edge Er + 2, and
       the extra edge is taken whether run is high or low.
     - Stop run: resume loaded with run low after an odd count, then an
       even stop and resume; the reference model's tests (run r17).
   * - E3
     - The staged and active STOP reset from the pin register at E + 1,
       while an AXI transfer can still be taken at E + 1, so a part of the
       core was in reset at an edge at which a transfer was taken. A
       channel stopped with a held valid word was released at E + 3 and its
       egress sent that stale word.
     - high
     - All three copies reset with the register file's crossing logic,
       from E + 3 to H + 2, and the staged STOP takes the masked write
       strobe. A stopped channel runs from E + 5, after the tiles' reset
       has cleared its output valid.
     - Stop run: rst_n with four channels stopped, and two-cycle resets at
       offsets from a CONTROL write (run r17).
   * - E4
     - A channel stopped before its tile had filled delivers nothing for up
       to 64 datapath edges after its resume, so a count of words per lane
       from the load compares words of different edges.
     - medium
     - The coherence is stated by edge: every word that the lane delivers
       at or after the edge of the running lanes' 30th word after the load
       equals theirs, and jesd_valid stays low until the tile's own fill
       count is reached.
     - Stop run: channels stopped with run low after a reset, resumed
       later (run r17).
   * - E5
     - The two scan flops of the reserved-word decode disappear with the
       patch, which would cut chain 0.
     - medium
     - A removed register leaves its chain, and its successor takes its
       scan input. The chain report of the ECO'd top counts the change.
     - Scan shift simulation of the ECO'd top (run r17).
   * - E6
     - New loads on the release's leaf clock nets and on its signal nets
       shift existing arrivals, while hold was to be repaired on new paths
       only. The top had 0.7 ps over its hold bar.
     - medium
     - New registers take a leaf within 15 um, and hold is repaired on
       every path that misses its margin, with new cells only. The link
       from a new register into a release register's scan input gets a
       buffer of its own.
     - Sign-off slack of the ECO'd top and flat timing (run r17).
   * - E7
     - The fill covered every free site, the middle of a channel's pins
       lay over a tile, the clock was chosen before the place, and a
       structural comparison would flag every buffered cone.
     - medium
     - The fill is taken out before legalization and placed again, new
       cells stand by the pins that they drive, registers start beside
       their clock neighbour, and cones are compared by function.
     - ECO stage report and sign-off frozen check (run r17).
   * - E8
     - The claim that the block behaves exactly as release 1.1 with
       CONTROL at 0 was false at the AXI port, where offset 0xC was
       answered at handover.
     - low
     - The claim is narrowed to the datapath, the settings and the lanes,
       and the AXI differences are stated.
     - Stop run: CONTROL latencies and responses (run r17).
   * - E9
     - The 80% power bound is not the sum that it stands for (77.8% with
       release 1.1's figures), so a stopped tile drawing several times the
       run-low power would still pass. "As in release 1.1" was open.
     - low
     - Each stopped tile's own power is given against a tile with run low,
       and "as in release 1.1" names the bounds and values.
     - Power figures of run r17.
   * - E10
     - The clock rule would clock a new register on axi_aclk with clk, and
       nearest-register stitching could load one chain with every new
       register, against the 10% rule of section 6.
     - low
     - Only registers on clk are added, each from a free-clock neighbour,
       and the chain with the fewest new registers within reach is taken.
     - Chain report of the ECO'd top (run r17).
   * - E11
     - The new path from the pin register through the stop logic to the
       farthest tile had no budget.
     - low
     - Its budget is that of the tile's run_en pin in the tile's timing
       view, and flat timing judges it.
     - Flat timing of the ECO'd top (run r17).
   * - E12
     - Several sentences still described every lane as running (ports of
       the tile, sections 5.2 and 5.6), and one case used an undefined
       term.
     - low
     - The sentences name running channels and refer to section 5.7, and
       the case names the edge of the write.
     - Document revision of release 1.2.

The review found these cases sound: a stop at E + 3 with the last word
selected at E + 2 and jesd_valid low from E + 3; stops and resumes two and
five edges apart with run high; the write boundary against a sync (a write
started at S = E − 3 is loaded, one at S = E − 2 is not, as for FREQ, and a
handshake at E − 6 is loaded); writes started around a reset with the masked
strobe; axi_aresetn alone and accesses in the first cycle after either
reset; stops written while run is low, with run rising before, at and after
the sync; the settling of a resumed tile that had filled before its stop;
the accumulator's loads while stopped; and the fixed latencies of running
channels.
