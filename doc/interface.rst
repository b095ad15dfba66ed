=============
DDC interface
=============

1  Design
=========

The DDC is the wideband digital down-converter of an RF-sampling 4T4R
receiver. Four 12-bit ADCs each deliver one 48-bit word of four samples per
core clock. The top partition (``ddc_top``) registers the ADC words at its
edge and broadcasts them to ``NUM_TILES`` identical DDC tiles (``ddc_tile``,
12 to 16, 16 by default). Each tile selects one ADC, mixes one band to
baseband with its own NCO, decimates by eight in three half-band stages and
delivers one complex sample every two clocks as a 32-bit word with valid.
Channel *n* of the register map controls tile *n*, whose words leave on JESD
lane *n*.

The block has no back-pressure. Settings are written over an AXI4-Lite slave
and take effect at a sync. A run enable freezes all datapath state without
losing a sample. From release 1.2 a channel can also be stopped alone, by
bit 0 (STOP) of its CONTROL register at offset 0xC, which is staged like the
settings and takes effect at the next sync (section 5.7).

This document states what can be observed at the ports of ``ddc_top`` and
``ddc_tile``. The arithmetic, the filter coefficients and the structure are
given in the DDC specification.

2  Clocks and resets
====================

The two clocks are listed below. Both are ports of the top, and the tile has
only ``clk``.

============  ============  ==========  ================================================
Clock         Period func   Period      Relation
                            shift
============  ============  ==========  ================================================
``clk``       904.22 ps     10 ns       core clock, 1105.92 MHz
``axi_aclk``  1808.44 ps    10 ns       ``clk`` divided by two, each rising edge coincides
                                        with a rising edge of ``clk``
============  ============  ==========  ================================================

The two clocks are synchronous and the domain crossing between them has no
synchronizer. The conditions on their skew and insertion delay are given in
DDC integration notes, section 2.

Both resets are synchronous and active low, and each must be held low for at
least two cycles of its own clock. ``rst_n`` resets the core domain, which
holds the register file, every tile and the top's source selects, and it
passes the control tree like ``run_en`` and ``nco_sync``. ``axi_aresetn``
resets the AXI4-Lite protocol logic alone. No register is reset asynchronously and datapath registers carry
no reset.

In the rest of this document an edge is a rising edge of ``clk``. A datapath
edge is an edge at which run is in force (section 5.2). Every datapath
register in the top and in the tiles advances on datapath edges only, so the
pipeline is a pure shift register counted in datapath edges.

3  Ports
========

3.1  Top partition
------------------

The ports of ``ddc_top`` are listed below. *N* stands for ``NUM_TILES``.

===================  =====  ======  ==========  ==============================================
Port                 Dir.   Width   Clock       Function
===================  =====  ======  ==========  ==============================================
``clk``              in     1                   core clock
``rst_n``            in     1       clk         core reset, active low
``axi_aclk``         in     1                   AXI clock, ``clk`` / 2
``axi_aresetn``      in     1       axi_aclk    AXI protocol reset, active low
``adc0_data``        in     48      clk         ADC 0 word, four samples (section 4.1)
``adc0_valid``       in     1       clk         ADC 0 word valid
``adc1_data``        in     48      clk         ADC 1 word
``adc1_valid``       in     1       clk         ADC 1 word valid
``adc2_data``        in     48      clk         ADC 2 word
``adc2_valid``       in     1       clk         ADC 2 word valid
``adc3_data``        in     48      clk         ADC 3 word
``adc3_valid``       in     1       clk         ADC 3 word valid
``jesd_data``        out    32 *N*  clk         tile *i* word in bits 32 *i* + 31 to 32 *i*
``jesd_valid``       out    *N*     clk         bit *i* marks a new word of tile *i*
``run_en``           in     1       clk         run enable, low freezes the datapath
``nco_sync``         in     1       clk         sync, loads staged settings (section 5.3)
``s_axi_awaddr``     in     12      axi_aclk    write address
``s_axi_awprot``     in     3       axi_aclk    write protection, ignored
``s_axi_awvalid``    in     1       axi_aclk    write address valid
``s_axi_awready``    out    1       axi_aclk    write address ready
``s_axi_wdata``      in     32      axi_aclk    write data
``s_axi_wstrb``      in     4       axi_aclk    write byte strobes
``s_axi_wvalid``     in     1       axi_aclk    write data valid
``s_axi_wready``     out    1       axi_aclk    write data ready
``s_axi_bresp``      out    2       axi_aclk    write response
``s_axi_bvalid``     out    1       axi_aclk    write response valid
``s_axi_bready``     in     1       axi_aclk    write response ready
``s_axi_araddr``     in     12      axi_aclk    read address
``s_axi_arprot``     in     3       axi_aclk    read protection, ignored
``s_axi_arvalid``    in     1       axi_aclk    read address valid
``s_axi_arready``    out    1       axi_aclk    read address ready
``s_axi_rdata``      out    32      axi_aclk    read data
``s_axi_rresp``      out    2       axi_aclk    read response
``s_axi_rvalid``     out    1       axi_aclk    read data valid
``s_axi_rready``     in     1       axi_aclk    read data ready
``scan_en``          in     1       both        scan shift enable, 0 in functional mode
``scan_in``          in     16      both        scan chain inputs
``scan_out``         out    16      both        scan chain outputs
===================  =====  ======  ==========  ==============================================

The scan chains are stitched after placement. In the RTL ``scan_in`` is not
read and ``scan_out`` is tied low. Every ``scan_in`` port enters a tile, so
the registers on ``axi_aclk`` end chain 0, behind a lockup latch clocked by
``clk``.

3.2  Tile
---------

The ports of ``ddc_tile`` are listed below. Every input is registered inside
the tile at its pin edge. ``rst_n`` and ``nco_sync`` come from the top's
spine-centre registers, ``run_en`` from the channel stop logic, which
passes the spine-centre copy of run on while the channel runs
(section 5.7), ``adc_data`` and ``adc_valid`` from the
tile's source select and the ``cfg_*`` ports from the spine registers of the
configuration bus.

===============  =====  ======  =====  =======================================================
Port             Dir.   Width   Clock  Function
===============  =====  ======  =====  =======================================================
``clk``          in     1              core clock
``rst_n``        in     1       clk    core reset, active low
``run_en``       in     1       clk    run enable
``nco_sync``     in     1       clk    sync
``adc_data``     in     48      clk    selected ADC word (section 4.1)
``adc_valid``    in     1       clk    selected ADC word valid
``cfg_wr``       in     1       clk    write strobe of this tile, one cycle per write
``cfg_addr``     in     1       clk    register select, 0 FREQ, 1 PHASE
``cfg_data``     in     32      clk    write data
``out_data``     out    32      clk    output word (section 4.2)
``out_valid``    out    1       clk    output word valid
``scan_en``      in     1       clk    scan shift enable
``scan_in``      in     4       clk    scan chain inputs
``scan_out``     out    4       clk    scan chain outputs
===============  =====  ======  =====  =======================================================

4  Data formats
===============

4.1  ADC word
-------------

An ADC word holds four 12-bit two's-complement samples, the earliest in the
lowest bits, as listed below. The same format is used at the top's
``adcN_data`` ports and at the tile's ``adc_data`` port.

==========  ========  ==========================
Bits        Sample    Order
==========  ========  ==========================
11:0        0         earliest
23:12       1
35:24       2
47:36       3         latest
==========  ========  ==========================

The ADC ports have no handshake. The ingress register takes the word at the
ADC pins at every datapath edge and at no other edge. A word taken with its
valid low enters the mixer as four zero samples, so the output cadence and
the latency do not depend on valid. The word taken at a datapath edge is said
to be accepted at that edge.

4.2  Output word
----------------

The tile's output word and the JESD word of lane *i* have the format listed
below.

==========  =========  ==================================================
Bits        Field      Format
==========  =========  ==================================================
15:0        I          16-bit two's complement, rounded and saturated
31:16       Q          16-bit two's complement, rounded and saturated
==========  =========  ==================================================

``out_data`` loads at every datapath edge and holds while the tile is
stopped. ``out_valid`` loads at the same edges and holds with it, and is
also cleared by the reset (section 5.4). Once the pipeline has filled it is
high at every second datapath edge (section 5.6). ``out_data`` is defined
only while ``out_valid`` is high.

The JESD egress register of lane *i* loads tile *i*'s ``out_data`` at every
datapath edge. ``jesd_valid[i]`` is a register on the free clock that loads
``out_valid`` of tile *i* at a datapath edge and 0 at any other edge. Each
word is therefore presented with ``jesd_valid`` high for exactly one cycle,
no word is lost or repeated across a run pause at either output phase, and
``jesd_valid`` is low while the datapath is stopped. ``jesd_data`` changes
only at datapath edges, and carries a word only while its ``jesd_valid`` bit
is high.

With run held high the words of a lane are exactly two cycles apart. The
JESD word launched at datapath edge *t* belongs to the ADC word accepted at
datapath edge *t* − 18 (section 5.6).

5  Control timing
=================

5.1  Control tree
-----------------

``rst_n``, ``run_en`` and ``nco_sync`` pass through the same three registers:
the pin register at the west edge, the spine-centre register and the tile's
own input register. If the pin register samples a value at edge *E*, the
value acts at edge *E* + 3 in every tile and in every datapath group of the
top. At the tile's ports the same value is sampled by the tile's input
register at edge *E* + 2 and acts at the next edge. The figures of this
section count edges from the pin register's edge as edge 1, so an action at
*E* + 3 has a latency of 4.

5.2  Run
--------

Edge *t* is a datapath edge if and only if the pin register sampled
``run_en`` high at edge *t* − 3. At the tile's ports, edge *t* is a datapath
edge if and only if the tile sampled ``run_en`` high at edge *t* − 1.

Every datapath group (ADC ingress, broadcast, source select data, tile
datapath, JESD egress) takes its run copy from the same depth of the tree,
so the whole pipeline of every running channel stops at one edge and
resumes at one edge. A channel stopped by its CONTROL register is the
exception described in section 5.7. The last
ADC word accepted before a stop is the one at the pins at edge *E* + 2 when
``run_en`` is first sampled low at edge *E*. The first word accepted after a
resume is the one at the pins at edge *E* + 3 when ``run_en`` is first
sampled high at edge *E*.

While stopped, the AXI slave, the register file, the configuration bus, the
control tree, the staged and active settings and the valid logic keep
running. ``jesd_valid`` is low at every edge that is not a datapath edge.

5.3  Sync
---------

A sync is ``nco_sync`` sampled high by the pin register at edge *E*. At edge
*E* + 3 every tile loads its active FREQ and PHASE from the staged ones and
loads the phase accumulator with PHASE, and every source select loads its
active SOURCE from the staged SOURCE. These registers are on the free clock
or behind a gate that opens for the sync, so a sync acts at *E* + 3 whether
run is high or low.

The first word accepted at a datapath edge after *E* + 3 is the first word
mixed with the new settings. It is taken from the new source, and its sample
*k* is mixed with phase PHASE + *k* · FREQ. With run high that is the word at
the ADC pins at edge *E* + 4. Words already in flight keep the source and
phase they were accepted with, because the source travels with the word.

At the tile's ports, a sync sampled at edge *e* loads at edge *e* + 1, and
the word captured by the tile's input register at datapath edge *T* is mixed
with the accumulator value held just before datapath edge *T* − 3 (counting
datapath edges). The accumulator advances by 4 · FREQ at every datapath edge
and holds while stopped.

The filters' delay lines are not cleared by a sync. An output z[*w*] depends
on ADC words *w* − 40 to *w*, so if *w*\ :sub:`0` is the first word accepted
after the load, every tile with the same FREQ, PHASE and SOURCE delivers the
same words for *w* ≥ *w*\ :sub:`0` + 40. Counted at the JESD port, the first
29 words delivered after the load can differ between such tiles, and every
word from the 30th on is the same. The count holds with run pauses too,
because both sides of it are counted in datapath edges.

5.4  Reset of the core domain
-----------------------------

Let the pin register sample ``rst_n`` low from edge *E* on, and high again
first at edge *H*. The reset acts at the edges listed below, at each edge of
the range, and the registers take the values listed.

===========================================  ==================  ==================
Registers                                    Reset acts at       Value
===========================================  ==================  ==================
FREQ, PHASE, SOURCE in the register file     *E* + 3 to *H* + 2  0 in every channel
Staged and active FREQ and PHASE (tile)      *E* + 3 to *H* + 2  0
Phase accumulator (tile)                     *E* + 3 to *H* + 2  0
Staged and active SOURCE (source select)     *E* + 3 to *H* + 2  0 (ADC 0)
CONTROL, staged and active STOP (1.2)        *E* + 3 to *H* + 2  0
Output phase and fill count (tile)           *E* + 3 to *H* + 2  0
``out_valid`` (tile)                         *E* + 3 to *H* + 2  0
===========================================  ==================  ==================

*R* = *H* + 2 is the last edge at which the reset acts, in the register file
and in the tiles alike. ``out_valid`` is a register on the free clock,
cleared at every edge at which the reset acts and otherwise loaded at
datapath edges only, whether run is high or low. ``jesd_valid`` can
therefore still mark a word loaded before the reset at edge *E* + 3, and is
low from edge *E* + 4 until the first word after the reset (section 5.6).

The datapath has no reset. If run is high it keeps running through the reset
with valid held low, and if run is low it stays stopped. ADC words accepted
while the core is in reset are processed, but no word is delivered whose
filter window reaches back to them.

The AXI slave takes ``rst_n`` from the pin register, valid from edge *E* on,
and a core-reset status that is set at edge *E* + 1 and cleared at edge
*H* + 3, one edge after *R*. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` fall at the first ``axi_aclk`` edge after *E*, which is
*E* + 1 or *E* + 2, and they stay low while the status is set. A handshake
can still complete at that edge, because the ready signals are registers.
The register file's command logic and its settings reset at the same edges
as the tiles, from *E* + 3 on, so no transfer is taken at an edge at which
any part of the core is in reset.

A transfer taken at the edge at which the ready signals fall, and every
transfer that the core had not acknowledged before the status arrived, is
answered with SLVERR (section 6.2), and whatever part of it reached the core
is cleared by the reset. A write that the core acknowledged before the
status arrived is answered with OKAY, and its value is then cleared like
every other setting. With the core otherwise idle the core acknowledges a
write 8 ``clk`` edges after its last handshake and a read 4 edges after, so
a write whose last handshake is at edge *E* − 9 or earlier, or a read whose
handshake is at *E* − 5 or earlier, is answered with OKAY, and a later one
with SLVERR. That SLVERR is given at the first ``axi_aclk`` edge that is at
or after both the transfer's handover and *E* + 2. A write whose address was taken before the ready
signals fell but whose data was not, or the reverse, waits and completes as
usual after the reset.

The ready signals rise at the first ``axi_aclk`` edge that sees the status
cleared, which is the first ``axi_aclk`` edge at or after *H* + 4. An access
whose valid rises at the last ``axi_aclk`` edge before *H*, or later, is
accepted at the next ``axi_aclk`` edge after that and completes as usual. A read returns 0 with
OKAY, and a write is answered with OKAY and reaches the tile, which is out
of reset by then. The exception is a reset of two cycles whose edge *E* is
an ``axi_aclk`` edge. The ready signals then fall at *E* + 2, which is *H*,
so the access is accepted there and answered with SLVERR. After a reset of
two cycles a bench that does not set the phase of *E* must therefore accept
either outcome. After a longer reset the access is always answered with
OKAY.

5.5  Reset of the AXI domain alone
----------------------------------

``axi_aresetn`` resets only the AXI4-Lite protocol logic. Every channel
setting, the tiles and the datapath are unaffected. At every ``axi_aclk``
edge at which ``axi_aresetn`` is sampled low, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are cleared.

A command already handed to the core when the AXI reset arrives completes in
the core, so the setting changes, and no response is given for it. A
transfer whose address or data had been taken but not yet handed to the
core is dropped, and so is a response not yet taken. A transfer whose
handover edge samples ``axi_aresetn`` low is dropped.

After the reset the slave keeps the ready signals low until the core is
idle, so every response belongs to a command issued after the reset. Let
*A* be the first ``axi_aclk`` edge that samples ``axi_aresetn`` high. If no
write was completing in the core, the ready signals rise at *A* and an
access presented in the first cycle after the reset is accepted at its first
edge, *A* + 1 (counted in ``axi_aclk`` cycles). If a write handed over just
before the reset was still completing, they rise one ``axi_aclk`` cycle later,
or two after a reset of two cycles that begins at the edge after the
handover, and the access is accepted at *A* + 2 or *A* + 3. The access then
completes as usual,
and a read returns the value last written, including a write that completed
in the core during the AXI reset.

5.6  Output phase, fill and latency
-----------------------------------

Number the datapath edges after *R* as *n* = 1, 2, 3 and so on. The tile
output register loads at every datapath edge. ``out_valid`` loaded at edge
*n* is 1 if and only if *n* ≥ 64 and *n* is even. ``out_data`` loaded at edge
*n* with ``out_valid`` high is z[*w*] for the word *w* captured by the tile's
input register at datapath edge *n* − 14, which is the word accepted by the
top's ingress at datapath edge *n* − 17. HB3 computes only the words of
this parity, and ``out_data`` loaded at the odd edge *n* + 1 repeats the
word loaded at *n*. The count of 64 places the whole window of the
first delivered word after the reset. With run held high, the first
``jesd_valid`` after a reset is high just after edge *H* + 67.

The output phase is set by ``rst_n`` alone and stops with run, so a sync or a
run pause never changes the cadence. Every tile shares the reset and run
trees, so all lanes of running channels deliver at the same edges, and a
resumed channel delivers at the same edges as they do (section 5.7).

The pipeline from the ADC pins to the JESD pins has 19 registers, as listed
below, and every tile has the same count.

=========================================  =====  ==============================
Register                                   Level  Captures word *w* at edge
=========================================  =====  ==============================
ADC ingress                                top    *D* (accepted)
ADC broadcast                              top    *D* + 1
Source select                              top    *D* + 2
Tile input register                        tile   *D* + 3
Mixer (3 stages)                           tile   *D* + 4 to *D* + 6
HB1 (3 stages)                             tile   *D* + 7 to *D* + 9
HB2 (3 stages)                             tile   *D* + 10 to *D* + 12
HB3 (4 stages)                             tile   *D* + 13 to *D* + 16
Tile output register                       tile   *D* + 17
JESD egress                                top    *D* + 18
=========================================  =====  ==============================

The edges in this table are datapath edges. The cascade spans 163 input
samples (41 words) and its centre lies 81 samples, or 20.25 cycles, before
the newest sample.

5.7  Channel stop
-----------------

From release 1.2 each channel can be stopped alone, so that a receiver that
uses fewer bands leaves the unused tiles at the power of run low. Bit 0 of
the channel's CONTROL register (STOP, section 6.1) is staged like FREQ,
PHASE and SOURCE and takes effect at the next sync, at the same edge as that
sync's FREQ, PHASE and SOURCE, whether run is high or low.

Let a sync sampled by the pin register at edge *E* load STOP = 1 into
channel *i*. The channel's source select, tile and JESD egress then behave
from edge *E* + 3 on as if ``run_en`` had been sampled low at edge *E* for
that channel alone, so *E* + 3 is its first stopped edge and every register
of its datapath holds. ``jesd_valid[i]`` is low just after every edge from
*E* + 3 until the channel resumes, and ``jesd_data[i]`` holds its value. The
channel's run clock gates stay closed, so its tile draws the power of run
low. The ADC ingress and the broadcast, with the copies of the source that
travel with their words (section 5.3), the register file, the configuration
bus and every other channel run on as before, and the stopped channel's
staged and active FREQ, PHASE and SOURCE and its accumulator still load at
every sync.

Let a later sync at edge *E*\ :sub:`r` load STOP = 0. The channel resumes,
and its datapath edges are those of the running channels again from edge
*E*\ :sub:`r` + 3 on, the edge at which its accumulator is loaded with PHASE
like every other tile's. Run acts on it as on every channel from then on.
The first word accepted after the load is the first word mixed with the new
settings (section 5.3), and the lane delivers the same words, at the same
edges, as every running tile with the same FREQ, PHASE and SOURCE from the
edge at which those tiles deliver their 30th word after the load (stated in
full below).

The tile's output phase counts the tile's own datapath edges (section 5.6).
The running tiles of its half are those of the same half of the array
(tiles 0 to 7 or 8 to 15 for 16 tiles), which share its spine-centre copy
of run. If the tile has had an odd number of datapath edges fewer than
those tiles when the resume takes effect, counting edge
*E*\ :sub:`r` + 2, the tile alone takes one extra datapath edge at
*E*\ :sub:`r` + 2, one edge before the load, whether run is high or low.
Its output phase then equals the running tiles'. The source select and the
egress do not take that edge. At it the tile's input register takes the
source select's held word, which it takes again at *E*\ :sub:`r` + 3. With an even
difference the tile takes no extra edge. An extra edge counts as a
difference too, so a later stop and resume is judged on the tiles' edges
alone. ``rst_n`` clears the count of the difference with the tiles' output
phase, from *E* + 2 to *H* + 1.

After the resume the lane delivers at the edges at which the running lanes
deliver, once the tile's own fill count has reached 64 datapath edges
(section 5.6). A tile stopped before it had filled, for example one stopped
while run was low after a reset, keeps ``jesd_valid[i]`` low for up to 64
datapath edges after the resume while the running lanes deliver. The
coherence is therefore stated by edge: every word that the lane delivers at
or after the edge at which the running lanes deliver their 30th word after
the load equals the word that a running lane with the same FREQ, PHASE and
SOURCE delivers at that edge.

In every channel that is running, ``run_en`` and ``nco_sync`` still act at
*E* + 3 (section 5.1), and the figures of section 8 are unchanged.
``rst_n`` clears STOP in the register file and in the staged and active
copies at the edges at which the reset acts on the register file, from
*E* + 3 to *H* + 2 (section 5.4). A stopped channel therefore runs again
from edge *E* + 5 if run is high, at the latest one edge after *R*, so it
starts the count of section 5.6 with the other tiles, and its stale output
valid has been cleared by then. ``axi_aresetn`` alone leaves STOP as it is.

With CONTROL never written, or written with 0, the datapath, the settings
and every lane behave exactly as in release 1.1. At the AXI port, offset
0xC is no longer answered at handover: its transfers take the latencies of
section 6.4, and the SLVERR rules of section 6.2 apply to them as to every
register.

6  Register interface
=====================

6.1  Register map
-----------------

The AXI4-Lite slave has 32-bit data and a 12-bit byte address. Channel *n*
(0 to *N* − 1) occupies four words at base 0x010 · *n*, as listed below.

======  ========  ======  ===========================================  =====
Offset  Name      Access  Bits                                         Reset
======  ========  ======  ===========================================  =====
0x0     FREQ      RW      31:0, phase increment per ADC sample         0
                          in units of 2\ :sup:`-32` turn
0x4     PHASE     RW      31:0, phase offset in units of               0
                          2\ :sup:`-32` turn
0x8     SOURCE    RW      1:0, ADC number, bits 31:2 read 0 and        0
                          ignore writes
0xC     CONTROL   RW      0, STOP, stops the channel when 1            0
                          (section 5.7), bits 31:1 read 0 and ignore
                          writes
======  ========  ======  ===========================================  =====

CONTROL is new in release 1.2. In release 1.1 offset 0xC was a reserved word,
read as zero with writes ignored.

A write lands in the channel's staged register and takes effect at the next
sync. FREQ and PHASE are staged in the tile, SOURCE in the top's source
select and STOP in the top's channel stop logic in the spine. A read returns the register file's copy, which is the value last
written, not the value in force in the tile.

Address bits 1:0 are ignored, and so are ``s_axi_awprot`` and
``s_axi_arprot``.

6.2  Responses
--------------

A transfer is handed over at the ``axi_aclk`` edge after its last handshake
(AW and W for a write, AR for a read). Its response is decided as listed
below, in this order.

========  ====  =======================================================================
Response  Code  Condition
========  ====  =======================================================================
DECERR    11    The address is at or above 0x010 · *N*. Given at handover, whatever
                the state of the core, and the core is not accessed.
SLVERR    10    At handover the slave is holding after a reset or sees the core-reset
                status, or the core-reset status arrives before the core's
                acknowledge or at the same edge.
OKAY      00    The core acknowledged the transfer.
========  ====  =======================================================================

A read answered with SLVERR or DECERR returns 0 in ``s_axi_rdata``. From
release 1.2 no word is reserved, so a transfer to offset 0xC follows the
same rules as one to FREQ, PHASE or SOURCE, SLVERR included. A write answered with SLVERR or DECERR has no lasting
effect on any register.

The write response is sent only after the write has reached the staged
register in the tile (FREQ, PHASE), in the source select (SOURCE) or in the
channel stop logic (STOP).

6.3  Write strobes
------------------

``s_axi_wstrb`` is honoured byte by byte. Bit *b* of ``s_axi_wstrb`` writes
bits 8 *b* + 7 to 8 *b* of the register, and the other bytes keep their
value. The register file merges the strobed bytes into its copy and sends
the whole merged word to the tile, because the configuration bus has no
strobes. A write with ``s_axi_wstrb`` equal to 0 rewrites the old value and
is answered as any other write. For SOURCE only ``s_axi_wstrb[0]`` has an
effect. The same holds for CONTROL.

6.4  Handshake and latency
--------------------------

One write and one read can be in flight at the same time. The slave takes
the write address and the write data in either order or in the same cycle.
While idle and out of reset it holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` high. It takes no new write address or data until the
previous write response has been taken, and no new read address until the
previous read data has been taken: ``s_axi_awready`` and ``s_axi_wready``
rise at the edge at which the write response is taken, and
``s_axi_arready`` at the edge at which the read data is taken.

With the core idle and no reset, the responses come after the number of
``axi_aclk`` cycles listed below, counted from the last handshake to the
edge after which the valid signal is high. The latencies hold also with a
write and a read in the core at once.

===================================================  ========
Transfer                                             Cycles
===================================================  ========
Write to FREQ, PHASE, SOURCE or CONTROL              5
Read of FREQ, PHASE, SOURCE or CONTROL               3
Any transfer answered with DECERR                    1
===================================================  ========

A bench should still wait for every response with the handshakes, because
a reset or a held crossing lengthens it.

6.5  Configuration bus
----------------------

The register file drives one broadcast bus to the tiles, with the address
and data shared and one write strobe per tile, registered in the spine. A
write reaches the register file's copy at the clk edge after the command
starts in the core, and the tile's staged register three edges later. The
tile's input registers capture ``cfg_wr``, ``cfg_addr`` and ``cfg_data`` at
every edge, run or not. A ``cfg_wr`` sampled high at edge *c* writes
``cfg_data`` into the staged FREQ (``cfg_addr`` 0) or PHASE (``cfg_addr`` 1)
at edge *c* + 1, unless the tile's reset acts at that edge, which then wins.
SOURCE writes take the same path and timing to the staged SOURCE in the
source select. A CONTROL write never raises ``cfg_wr``. Its bit 0 is
written into the channel's staged STOP at the edge at which the spine
registers capture the bus, two edges before a FREQ write would reach the
tile's staged register, and a sync sampled by the pin register at edge *E*
loads the active STOP at *E* + 1. Both boundaries are the same as for FREQ,
so the rule of section 7 for a write and a sync holds for every register.

7  Requests that meet
=====================

The cases in which two requests meet on one address or one register are
listed below with their outcome. The AXI rules assume that neither reset
acts during the transfers. Every handshake edge is an ``axi_aclk`` edge and
for a write means the later of its AW and W handshakes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI write and read to one address with their last handshakes at the
       same edge
     - The read returns the old value. The write completes as usual.
   * - Read of a register whose write has not reached the tile yet
     - A read whose handshake is at a later edge than the write's returns
       the new value, although the tile's staged register may still hold the
       old one. A read whose handshake is at the same edge or earlier returns
       the old value.
   * - Configuration write and sync sampled by the tile at the same edge
     - The sync loads the staged value as it was before the write. The new
       value lands in the staged register and is loaded by the next sync.
   * - AXI write and sync at the top's ports
     - The sync sampled by the pin register at edge *E* loads the written
       value if the write's handshake was at edge *E* − 6 or earlier, and
       the old value otherwise. A write whose ``s_axi_bvalid`` was high at
       or before *E* is always loaded, so software waits for every write
       response before it raises ``nco_sync``.
   * - Sync while run is low
     - The sync acts at *E* + 3 as with run high. The accumulator holds
       PHASE until run resumes, and the first word accepted after the resume
       is the first word with the new settings.
   * - Syncs on consecutive edges
     - Each sync loads again, and the accumulator restarts at PHASE at each
       load. The first word accepted after the last load is the first word
       mixed with phase PHASE.
   * - Write while run is low
     - The write lands in the staged register and is answered as usual. The
       value in force changes only at the next sync.
   * - Sync while the core is in reset
     - The reset wins at every edge at which it acts. The sync has no effect
       that can be seen after the reset.
   * - Write while the core is in reset
     - A write can still be taken at the first ``axi_aclk`` edge after
       *E*, which is *E* + 1 or *E* + 2. No further write is taken until the
       ready signals rise after the reset, so none meets an edge at which
       the register file or a tile is in reset. A write taken before and
       not acknowledged is answered with SLVERR (section 5.4).
   * - Run change while the core is in reset
     - Run acts as usual. The datapath runs or stops, and the fill count of
       section 5.6 counts datapath edges only.
   * - CONTROL write and any request above (from release 1.2)
     - CONTROL is answered, read and staged like FREQ, PHASE and SOURCE, so
       every row above holds for it. In particular a CONTROL write and a
       sync at the top's ports follow the *E* − 6 rule, a write and a read
       with their handshakes at the same edge return the old value, and a
       read returns the register file's copy, not the STOP in force.
   * - CONTROL write that lands in the staged STOP at edge *E* + 1, the
       edge at which a sync sampled by the pin register at *E* loads the
       active STOP
     - The sync loads the active STOP from the staged STOP as it was before
       the write. The new value is loaded by the next sync. This is the
       write whose handshake is at edge *E* − 5.
   * - Stop and resume loaded by syncs at consecutive edges *E* and *E* + 1
     - This needs a CONTROL write that lands between the two loads, with its
       handshake at edge *E* − 5. The source select and the egress miss
       exactly one datapath edge, *E* + 3 if run is high, and
       ``jesd_valid[i]`` is low just after it. The tile takes that edge as
       its extra edge (section 5.7), so its output phase is kept. From the
       edge of the running lanes' 30th word after the load at *E* + 4 the
       lane equals every running lane with the same settings.
   * - Syncs on consecutive edges with STOP unchanged
     - Each sync loads the same STOP again. A stopped channel stays stopped
       and a running one keeps running, with no extra edge.
   * - CONTROL write while run is low
     - The write lands in the staged STOP and is answered as usual. A sync
       while run is low loads it, and a channel stopped so stays stopped
       when run rises, while the others resume.
   * - Run change while a channel is stopped
     - The stopped channel ignores it. After its resume the channel follows
       run like every other. A resume loaded while run is low takes effect
       when run rises, together with every other channel.
   * - ``rst_n`` while channels are stopped
     - STOP is cleared in all three copies from edge *E* + 3, and the reset
       acts as in section 5.4. A stopped channel runs from edge *E* + 5 on
       if run is high, and its lane delivers again with the others after the
       reset (section 5.6). A read of CONTROL after the reset returns 0.
       A sync sampled at *E* or *E* + 1 loads the active STOP from the staged
       STOP as it stands and acts as usual three edges after its sample
       (*E* + 3 or *E* + 4), a stop or a resume,
       and the reset then releases the channel at *E* + 5. A sync sampled
       from *E* + 2 on loads STOP = 0.
   * - ``axi_aresetn`` while channels are stopped
     - STOP is unchanged in all three copies, and the channels stay stopped.
       A read of CONTROL after the AXI reset returns the value last written,
       as in section 5.5.
   * - Access to CONTROL in the first cycle after either reset ends
     - As for every register: after ``rst_n`` a read returns 0 with OKAY and
       a write is answered with OKAY and is staged (section 5.4, with its
       two-cycle exception), and after ``axi_aresetn`` the access is accepted
       at *A* + 1, *A* + 2 or *A* + 3 and completes as usual (section 5.5).
   * - CONTROL write while the core is in reset
     - As for every register. A write taken at the first ``axi_aclk`` edge
       after *E* is answered with SLVERR. Its strobe to the staged STOP is
       the register file's, which the reset masks, and the reset clears
       whatever part of it reached the copies.

8  Figures printed by the testbenches
=====================================

The testbenches print the figures listed below, one per line in the form
``FIGURE name value``. Each figure is defined here.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Expected
   * - ``output_samples_per_1000_cycles``
     - Fewest ``jesd_valid`` words of any tile in a window of 1,000 cycles of
       the sustained workload with run high (``out_valid`` in the tile bench)
     - 500
   * - ``adc_latency_cycles``
     - ceil((*t*\ :sub:`launch` − *t*\ :sub:`sample` + 1) − 20.25), where
       an impulse at sample 2 of the word accepted at edge
       *t*\ :sub:`sample` is the centre of the response in the word launched
       by the JESD register at edge *t*\ :sub:`launch`, with run held high.
       The bench fails if any two tiles differ.
     - 19
   * - ``run_latency_cycles``
     - Edges from the pin register's sample of ``run_en`` (edge 1) to the
       first stopped or resumed datapath edge, the same in every tile
     - 4
   * - ``sync_latency_cycles``
     - Edges from the pin register's sample of ``nco_sync`` (edge 1) to the
       phase load, the same in every tile
     - 4
   * - ``hop_mismatched_words``
     - Words that differ between tiles given the same settings, from the
       30th word delivered after the load of a synchronized hop on
       (section 5.3)
     - 0
