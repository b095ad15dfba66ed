=================
DDC specification
=================

1  Design
=========

The DDC is the wideband digital down-converter of an RF-sampling 4T4R
base-station receiver, built in ASAP7 and closed at 1105.92 MHz at the SS
corner (0.63 V, 100 C). Four 12-bit ADCs each deliver four samples per clock
(4.42368 GS/s). Sixteen identical tiles each select one ADC, mix one band to
baseband with a four-phase NCO and decimate by eight in three half-band
stages. Every tile delivers one complex sample of 16-bit I and Q every two
clocks (552.96 MS/s) to the JESD204C transport layer. There is no
back-pressure and there are no memories.

The design has two hardened levels, listed below.

==========  ======  ==============================  ==================  ================
Level       Copies  Contents                        Planned cells       Signal layers
==========  ======  ==============================  ==================  ================
ddc_tile    16      NCO, mixer, HB1, HB2, HB3,      29,000              M1 to M5
                    tile control
ddc_top     1       ADC ingress and broadcast,      14,000 of its own   M1 to M7
                    source selects, AXI4-Lite
                    slave, register file,
                    configuration bus, control
                    tree, channel stop logic,
                    JESD egress
==========  ======  ==============================  ==================  ================

``NUM_TILES`` sets the number of tiles (12 to 16, 16 planned). Every figure in
this document is for 16. The ports, the register map and the behaviour at the
AXI4-Lite port are given in the DDC interface.

2  Arithmetic
=============

2.1  Number formats
-------------------

Every signal is a two's-complement integer. Its weight is given below as the
weight of its LSB, with full scale at 1.0. Each stage keeps full precision
inside and rounds once at its output, so its output LSB is the only place
where it adds error.

=====================  =====  ===========  ===========================================
Signal                 Bits   LSB weight   Range
=====================  =====  ===========  ===========================================
ADC sample x           12     2^-11        -2048 to 2047
NCO sine and cosine    12     2^-11        -2047 to 2047
Mixer product          23     2^-22        magnitude at most 2048 x 2047 = 4,192,256
Mixer output m         16     2^-15        magnitude at most 32,752
Coefficient h          16     2^-15        -3,248 to 16,384
Filter product         30     2^-30        magnitude at most 2^29 (0.5)
Filter accumulator     32     2^-30        see section 2.5
Filter output          16     2^-15        -32768 to 32767
=====================  =====  ===========  ===========================================

2.2  Rounding and saturation
----------------------------

round_k(v) rounds an integer v at weight 2^k to the nearest integer, with
ties away from zero. For v >= 0 it is floor((v + 2^(k-1)) / 2^k), and for
v < 0 it is -floor((-v + 2^(k-1)) / 2^k). For example round_7(64) = 1,
round_7(-64) = -1 and round_7(63) = 0. sat16(v) limits v to -32768 to 32767.
Every stage output is sat16 of a rounded value. Saturation is built at the
mixer too, although it can never act there.

2.3  NCO
--------

The phase accumulator P is 32 bits. FREQ and PHASE are 32-bit unsigned words
in units of 2^-32 turn, FREQ being the phase increment per ADC sample. Sample
k (0 to 3) of a word is mixed with phase phi_k = (P + k * FREQ) mod 2^32, and
P advances by 4 * FREQ at every datapath edge. Section 4 says which value of
P belongs to which word.

Sine and cosine come from one quarter-wave table of 128 entries. Entry i
holds S[i] = round(32752 * sin(pi/2 * i / 128)) in 15 bits and the slope
D[i] = S[i+1] - S[i] in 9 bits, with S[128] = 32752. The peak 32752 is
2047 * 16, so the interpolated value divided by 2^11 has a peak of exactly
2047 and the 12-bit output never overflows. S[0] = 0, D[0] = 402 and D[127]
= 2. The RTL holds the table as a constant case table, and the reference
model computes it with the same formula.

sine12(phi) takes the quadrant q = phi[31:30] and the position x = phi[29:16]
(14 bits). In quadrants 1 and 3 the position is complemented. The index
i = x[13:7] and the fraction f = x[6:0] give v = 128 * S[i] + D[i] * f, which
is rounded to m = (v + 1024) >> 11. The result is m in quadrants 0 and 1 and
-m in quadrants 2 and 3. cosine12(phi) is sine12(phi + 2^30). Hence
cosine12(0) = 2047, sine12(0) = 0, sine12(2^30) = 2047 and sine12(2^31) = 0.

The largest difference between sine12 and 2047 * sin(2 * pi * phi / 2^32) is
0.72 LSB over every phase. It is made up of the output rounding (0.5 LSB),
the phase truncation to 16 bits together with the one-step offset of the
complement in quadrants 1 and 3 (up to 0.2 LSB), the linear interpolation
(0.04 LSB) and the rounding of the table (0.02 LSB). The model checks the
bound of 0.75 LSB on 65,536 phases.

2.4  Mixer
----------

For every sample x with c = cosine12(phi_k) and s = sine12(phi_k), the mixer
gives I = sat16(round_7(x * c)) and Q = sat16(round_7(-(x * s))). The product
needs 23 bits, and the rounding at 2^7 aligns the result to the filters' LSB
of 2^-15 at full precision, because 4,192,256 / 128 = 32,752 fits 16 bits.
The gain from a full-scale tone at the NCO frequency to each rail is 0.5 in
amplitude, so such a tone comes out at half of full scale.

A word whose valid bit is low enters the mixer as four zero samples, so the
cadence and the latency never change.

2.5  Half-band decimators
-------------------------

Each rail (I and Q) passes three half-band decimators. The coefficients are
16-bit signed at a scale of 2^15, symmetric, with every even tap beside the
centre equal to zero and a DC gain of exactly 32768/32768. They are listed
below by their offset from the centre tap. The taps at the negative offsets
are equal.

======  ==========  ==========  ==========
Offset  HB1 h1      HB2 h2      HB3 h3
======  ==========  ==========  ==========
0       16384       16384       16384
1       9295        9779        10341
3       -1103       -1905       -3248
5                   318         1724
7                               -1019
9                               609
11                              -352
13                              189
15                              -90
17                              38
======  ==========  ==========  ==========

The stages are listed below with their rates and design figures, the
frequencies being given as fractions of each stage's input rate.

=====  ====  ============  ========  =========  ===========  ===============
Stage  Taps  Input rate    Passband  Stopband   Stopband     Passband ripple
                                     from       attenuation
=====  ====  ============  ========  =========  ===========  ===============
HB1    7     4.42368 GS/s  0.05      0.45       66.7 dB      0.005 dB
HB2    11    2.21184 GS/s  0.10      0.40       63.1 dB      0.007 dB
HB3    35    1.10592 GS/s  0.20      0.30       57.5 dB      0.016 dB
=====  ====  ============  ========  =========  ===========  ===============

The cascade's passband is +/-221 MHz around the NCO frequency.

Each set was designed as a minimax half-band filter. The centre tap is fixed
at 0.5, and the (N + 1) / 4 odd taps are found by a Lawson iteratively
reweighted least-squares fit to -0.5 over the stopband from the stopband
edge to 0.5, on 2,000 points, for 3,000 iterations. The taps are then
quantised at 2^15 with the centre at 16384, and the error of the sum is
split onto the two taps beside the centre so that the sum is exactly 32768
and DC passes unchanged. ``model/halfband_design.py`` repeats the design and
fails unless it reproduces the tables above.

Index the mixer output of one rail as m[n], n = 4w + k for word w and sample
k. The three stages compute the values below, every sum being exact before
the single rounding.

- HB1: y1[j] = sat16(round_15(sum over t = 0 to 6 of h1[t] * m[2j + 1 - t])),
  two per word (j = 2w and 2w + 1).
- HB2: y2[w] = sat16(round_15(sum over t = 0 to 10 of h2[t] * y1[2w + 1 - t])),
  one per word.
- HB3: z[w] = sat16(round_15(sum over t = 0 to 34 of h3[t] * y2[w - t])),
  computed only for the words of the delivered parity (section 4.5).

So every stage's newest input is sample 3 of the newest word. The cascade
spans 163 samples (words w - 40 to w, 41 words), and its centre lies 81
samples, or 20.25 cycles, before the newest sample.

The word widths follow "Design Finite Impulse Response Digital Filters",
fixed-point part (on the product, sum and output formats and on accumulator
guard bits). The reference shows that an accumulator whose LSB has the
weight of the product LSB gives exactly the output of ideal arithmetic, that
dropping product LSBs in the sum adds roundoff noise, and that too few bits
above the product range cause overflow, which guard bits avoid. The
accumulator LSB is therefore 2^-30, the product LSB. The guard bits are set
from the worst case over every input, the sum of the absolute taps, rather
than from the range seen on test signals, because a receiver must not wrap
on any input. The worst-case accumulator values are listed below.

=====  ===============  =========================  =================  ============
Stage  Sum of abs taps  Worst-case accumulator     Bits needed        Guard bits
                        (32768 x sum)              (signed)           above +/-1
=====  ===============  =========================  =================  ============
HB1    37,180 (1.135)   1,218,314,240              32                 1
HB2    40,388 (1.233)   1,323,433,984              32                 1
HB3    51,604 (1.575)   1,690,959,872              32                 1
=====  ===============  =========================  =================  ============

All three values are below 2^31 = 2,147,483,648, so each stage fits a 32-bit
signed accumulator with one bit above the range of +/-1. Because the sums of the absolute
taps exceed 1, a full-scale input of the worst sign pattern drives a stage
beyond full scale, and the output saturation then acts. In-band signals are
never amplified, because the passband gain is 1 within 0.02 dB.

The output rounding is the only noise source of each stage. By the
reference's formula for requantising to b bits, its power is
10 log10(2^(2 * -15) / 12) = -101.1 dB relative to full scale, flat in
frequency.

The decimators are polyphase, and their parallel branches pass partial sums
to one another in transposed form. In HB1 and HB2 each lane of the word
multiplies its own sample by the taps it meets, and the sum over the lanes of
word w - 1 is registered and added to the sum over the lanes of word w.

HB3 has two branches that take one word each per step, and it steps once
per delivered word, at every second datapath edge. For a delivered word w,
branch A meets the words of w's parity (y2[w], y2[w - 2] to y2[w - 34]) at
the 18 taps of odd offset, in a transposed chain in which each symmetric
pair of taps is formed from one product. Branch B meets the words of the
other parity at the centre tap alone. Nine steps before the accumulator,
branch A's partial sum passes through branch B, which adds its centre
product and returns the sum to the chain. Branch B's word is then
y2[w - 17]. The two additions at that register share one adder. Sums of the
other parity are never formed. The registers of the stage in each rail are
listed below.

========  ============  ===================  ======================================
Register  Width (bits)  Loads at             Contents
========  ============  ===================  ======================================
Hold      16            even datapath edges  y2 of the delivered parity (branch A)
Chain     21 to 32      odd datapath edges   17 partial sums and the accumulator
Output    16            odd datapath edges   rounded and saturated sum
========  ============  ===================  ======================================

A datapath edge is even or odd by its count n after the reset (section 4.5).
Each rail has a clock gate for the hold register, enabled by run with the
output phase high, and one for the chain and the output register, enabled
by run with the output phase low. At an odd edge the chain takes the held
word into branch A and HB2's output, the next word of the other parity,
into branch B.

3  Pipeline and latency
=======================

The pipeline is a fixed shift register in datapath edges (section 4.2). Its
register stages, from the ADC pins to the JESD pins, are listed below. Word w
is accepted by the ADC ingress register at datapath edge D.

========================  =====  ==============  ===================================
Register                  Level  Edge            Contents
========================  =====  ==============  ===================================
ADC ingress               top    D               four ADC words at the pins
ADC broadcast             top    D+1             east and west copies at the spine
Source select             top    D+2             the tile's ADC word, 4:1
Tile input register       tile   D+3             word with invalid samples zeroed
Mixer 1 to 3              tile   D+4 to D+6      products, rounding, saturation
HB1 1 to 3                tile   D+7 to D+9      products, partial sums, rounding
HB2 1 to 3                tile   D+10 to D+12    products, partial sums, rounding
HB3 1 to 4                tile   D+13 to D+16    hold (D+13), products and
                                                 chain (D+14), rounding and
                                                 saturation (D+16)
Tile output register      tile   D+17            out_data, out_valid
JESD egress               top    D+18            jesd_data, jesd_valid
========================  =====  ==============  ===================================

Inside the tile, 14 datapath edges separate the tile input register from the
tile output register. A different split between the units is allowed if this
total stays the same.

The HB3 edges in the table are those of a delivered word. Such a word is
loaded into the hold register at its edge D+13, and its sum is completed in
the accumulator at D+14. The output register takes the rounded sum at the
next step of the chain, D+16, and holds it for two datapath edges, so the
tile output register loads it at D+17 and again at D+18. A word of the other
parity enters the chain at its own edge D+13, at the centre tap only.

The NCO has four stages, gated like the datapath: the phase sums
phi_k = P + k * FREQ, the table look-up, the interpolation, and the rounding
with the sign. Its first stage captures P at edge D, so the value of P held
just before the datapath edge at which word w is accepted is the value
paired with word w. Its fourth stage feeds the mixer at D+3, alongside the
tile input register.

The ADC path is budgeted below, pin to pin, not counting the filters' group
delay of 20.25 cycles (0.75 in HB1, 2.5 in HB2 and 17 in HB3).

==================================================  ======
Segment                                             Cycles
==================================================  ======
ADC ingress, broadcast and source select (top)      3
Tile input register                                 1
Mixer, HB1, HB2, HB3                                13
Tile output register                                1
JESD egress (top)                                   1
Total, against the limit of 24                      19
==================================================  ======

An impulse at sample 2 of the word accepted at edge D - 20 lies at the
centre of the window of z[w] for the word w accepted at D, so it is the peak
of the word launched by the JESD egress at D + 18. The latency figure is

    adc_latency_cycles = ceil((launch edge - sample edge + 1) - 20.25) = 19,

with run held high, where the sample edge is the edge at which the ADC
ingress accepts the word. Every tile has the same count.

4  Control
==========

4.1  Control tree
-----------------

``rst_n``, ``run_en`` and ``nco_sync`` each pass three registers: the pin
register at the west edge (edge E), the spine-centre register in an east
and a west copy (E + 1) and the tile's own input register (E + 2). They act
at E + 3, which is edge 4 when the pin register's edge is edge 1. The top's
datapath groups (ingress, broadcast, source select and egress) take their
run copy from a local register at the depth of the tile input register, so
they act at E + 3 too. At the tile's ports the inputs are registered once
and act at the next edge.

4.2  Run
--------

A datapath edge is a clk edge at which the run clock gates are open. Edge t
is a datapath edge if and only if the pin register sampled ``run_en`` high
at edge t - 3. Every datapath register, and nothing else, advances only on
datapath edges, so the whole pipeline stops at one edge and resumes at one
edge and no sample is lost or repeated. HB3's registers advance at every
second datapath edge, chosen by the output phase (section 4.5), which stops
with run as well. The staged and active settings, the accumulator's load,
the valid logic, the register file, the configuration bus and the control
tree run on the free clock, or behind a gate whose enable includes their
write, their load and the reset. ``run_en`` therefore reaches the stopped or
resumed state at edge 4 (run_latency_cycles = 4).

4.3  Sync
---------

When the pin register samples ``nco_sync`` high at edge E, at E + 3 every tile
loads its active FREQ and PHASE from the staged ones and loads P with PHASE,
and every source select loads its active SOURCE from the staged SOURCE. This
happens whether run is high or low (sync_latency_cycles = 4). The first word
accepted at a datapath edge after E + 3 is the first word mixed with the new
settings. It comes from the new source and its sample k has phase
PHASE + k * FREQ. Words in flight keep their source, because a 2-bit copy of
the source travels with each word from the ingress to the source select. The
copy runs with the half's run, as the ingress and broadcast registers do, and
not with the channel's, so it stays with its word while the channel is
stopped (section 4.9).

A configuration write and a sync that act at the same edge do not interact,
because the sync loads the staged value held before that edge and the write
lands in the staged register. Syncs at consecutive edges each load again,
and P restarts at PHASE at each load. The filters' delay lines are never
cleared.

4.4  Reset
----------

When the pin register samples ``rst_n`` low at edge E, every tile register
with a reset takes its reset value at E + 3, and keeps it while the reset
lasts. FREQ and PHASE (staged and active), P and SOURCE (staged and active)
reset to 0, and so do the output phase, the fill counter and ``out_valid``.
``out_valid`` is a free-clock register, cleared at every edge at which the
reset acts and otherwise loaded only at datapath edges. The register file
resets on ``rst_n`` as well, at the depth given in the DDC interface. The
datapath has no reset and keeps running through a reset if run is high,
with valid held low. While the reset acts the output phase stays low, so
HB3's chain steps at every datapath edge and its hold register stands still.
The chain then holds pairs of words from before the reset for up to 18
steps, and the accumulator is a correct z[w] from datapath edge 37 after R
on, which the tile output register shows from edge 40, well inside the fill
count.

R is the last edge at which the tiles' reset acts. A configuration write in
the first cycle after ``rst_n`` rises is never lost, because the AXI slave
accepts no address while the core is in reset (DDC interface, reset of the
core domain).

A scan shift leaves shifted data in every register, the output phase and
the fill counter included, so functional operation after scan must begin
with a reset.

4.5  Output cadence and fill count
----------------------------------

The datapath edges after R are numbered n = 1, 2, 3 and so on, and the
output phase register holds (n - 1) mod 2 just before edge n. ``out_valid``
loaded at datapath edge n is 1 if and only if n >= 64 and n is even.
``out_data`` loaded at n is z[w] for the word w accepted by the ingress at
datapath edge n - 17. HB3 computes only the words of this parity, and
``out_data`` loaded at an odd edge n + 1 repeats the word loaded at n. The
output phase is set only by ``rst_n`` and stops with run, so neither a sync
nor a run pause can change the cadence, and every tile delivers at the same
edges.

The fill count makes the whole window of the first delivered word lie after
the reset. The oldest word in the window of the output at n was accepted at
datapath edge n - 17 - 40, and its P was the value held just before that
edge. This is the reset value only if n - 57 >= 1, so the least count is
17 + 40 + 1 = 58. The count of 64 leaves six edges, three delivered words,
of margin. With run held high, the first ``jesd_valid`` after a reset is high
just after pin edge H + 67, where H is the first pin edge that samples
``rst_n`` high.

4.6  JESD egress
----------------

``jesd_data`` for tile i loads the tile's ``out_data`` at datapath edges.
``jesd_valid[i]`` is a free-clock register that loads, at every clk edge t,
the run copy of t and-ed with the tile's ``out_valid``. Each word is
therefore presented with ``jesd_valid`` high for exactly one cycle, none is
lost or repeated across a run pause at either output phase, and
``jesd_valid`` is low while stopped.

4.7  Settling after a hop
-------------------------

A hop is a sync after new FREQ, PHASE or SOURCE values have been written.
Let w0 be the first word accepted after the sync's load edge. z[w] depends on
words w - 40 to w, so every tile that has the same settings after the hop
delivers the same z[w] for w >= w0 + 40, whatever its settings before.

The settling count is counted in words delivered at the JESD port after the
load edge. The JESD egress launches z[w] 18 datapath edges after w was
accepted, so the first word launched after the load is z[w0 - 18], which was
already in flight. Words z[w0 - 18] to z[w0 + 39] can therefore differ
between such tiles. These are 58 consecutive indices, and because 58 is
even, exactly 29 of them are delivered at either output parity. The first
29 words delivered after the load can differ, and every word from the 30th
on is the same in every tile with the same settings. The count holds across
run pauses, because both ends are counted in datapath edges. The hop test
vectors reach this bound exactly: in the hop with run high, three of the
four groups still differ at the 29th word.

4.8  Configuration bus
----------------------

The register file writes the tiles over one broadcast bus with a write
strobe per tile, a 1-bit register select (0 FREQ, 1 PHASE) and 32 data bits,
registered in the spine. The tile's input registers capture the bus at
every free clock edge, and a captured write lands in the staged register at
the next edge. SOURCE is staged in the top's source select. The AXI write
response is sent only after the write has reached the staged register.

4.9  Channel stop
-----------------

Release 1.2 adds a stop for each channel, so that a three-band receiver can
leave the tiles of its unused band at the power of run low. The register,
its timing at the ports and the requests that meet it are given in the DDC
interface (sections 5.7, 6.1 and 7). STOP is held in three copies, each
with its own place in the pipeline, as listed below.

=============  =============================  ================================  ==========
Copy           Place                          Written                           Cleared
=============  =============================  ================================  ==========
Register file  west block, one bit a channel  at S + 2, like FREQ               from E + 3
Staged STOP    channel stop logic, spine      at S + 3, from the merged word    from E + 3
Active STOP    channel stop logic, spine      at E + 1 for a sync sampled at E  from E + 3
=============  =============================  ================================  ==========

S is the edge at which the register file starts the command, and E the pin
register's edge of the sync or of ``rst_n``. All three copies reset with the
register file's crossing logic, from E + 3 to H + 2, so no AXI transfer is
taken at an edge at which any of them is in reset. The staged STOP takes the
register file's write strobe, which that reset masks. A stopped channel is
released at E + 3 and runs from E + 5, by which time the tiles' reset has
cleared its output valid, and it starts the count of section 4.5 with the
other tiles.

The stop enters each channel between the spine-centre run copy of its half
and the channel's three run registers (the source select's, which gates its
select register, the tile's input register and the egress's). The source
select's copies of the source take the half's run, from a register of their
own at the same depth. The channel's run is the half's
spine-centre copy and-ed with the inverted active STOP. Because the active
STOP loads at E + 1, from the pin register's copy of ``nco_sync``, it is at
the same depth as the spine-centre copy of ``run_en``, and the stop acts at
E + 3 exactly as a fall of ``run_en`` at E would. A write taken by the sync
at E must have started at S <= E - 3, the same bound as FREQ, whose staged
register is written at S + 5 and loaded at E + 3.

The tile's output phase (section 4.5) advances on the tile's own datapath
edges. A channel stopped over an odd number of datapath edges would resume
at the other output phase, and its HB3 would compute the other half of the
words, so it would never match the running tiles. The channel stop logic
therefore keeps, for each channel, the parity of the difference between
the datapath edges of its half and those of the tile. It toggles at every
edge at which the half's run copy and the tile's run input differ, one edge
ahead of the datapath edge that they describe, so a stop, a run change
during it and an extra edge all count. In the cycle after the pin register
samples a sync that resumes the channel, the parity is taken with the
half's run copy for edge E + 2 added, since the tile is still stopped at
that edge. If it is odd, the tile's run input alone is raised, whether run
is high or low, and the tile takes one extra edge at E + 2. The accumulator is loaded at
E + 3 as usual, so the extra edge costs only a stale word among the first 29
words after the load (section 4.7). The source select and the egress do not
take it, so ``jesd_valid`` stays low until the resume.

The extra edge is decided from the pin register's copy of ``nco_sync`` and
reaches the tile's run input within one cycle. The pin register and the
spine-centre copies stand in the west block at x = 29 to 51 um, so the path
to the farthest tile's pin, about 570 um, is only the stop logic's gates
longer than the release's path from the east spine-centre copy. Its budget
is that of the tile's ``run_en`` pin in the tile's timing view, and flat
timing judges it.

The parity register is cleared by the half's spine-centre reset copy, from
E + 2 to H + 1, which covers every edge up to the tiles' last reset edge R,
so that it restarts with the tiles' output phase. A channel that resumes
after a reset has had its edges E + 3 and E + 4 counted away by that clear.

A formal proof by k-induction, which holds without a bound on the number of
cycles, shows that from every core reset the parity of datapath edges that
a channel's tile has missed is 0 in every cycle in which its active STOP is
0, so the extra-edge term acts only on a stopped channel. A second proof
compares the module with a copy in which the active STOP is held at 1 in
that term; the outputs of the two are equal in every cycle from reset, so
that mutant, which sign-off's second draw of mutants leaves alive, cannot be
told from the design at any port. Both proofs leave run, sync and
configuration writes free and rest on the order of the resets: the STOP
registers reset one edge after the spine copies of ``rst_n``, which is held
low for at least two cycles, so the STOP is already cleared at the last edge
at which the parity is reset (H + 1). A third proof shows that order on the
control logic and the register file. With a one-cycle ``rst_n``, which the
interface does not allow, a channel stopped while run was high would be
released with an odd parity. ``make check-stop-proof`` runs the three, and
``make check-stop-proof-bad`` sees the first fail on a copy that counts the
channel's run in place of the tile's.

5  Floorplan
============

5.1  Tile
---------

The tile outline was first planned from an estimate of 29,000 cells at an
average of 0.125 um2, which gave about 72 x 97 um at 52% utilization. It now
follows from the synthesized cell area, with every flop counted as its scan
twin. After the HB3 change (design review, finding L1) that is 3,193.5 um2,
which at 52% needs 6,141 um2. Snapped to rows and sites, the core is
67.50 x 91.26 um (6,160 um2, 51.8%) at a height-to-width ratio of 1.35
against the limit of 1.5, and the die with its 0.54-um margin is
68.58 x 92.34 um (6,332.7 um2, run r11). Its 129 signal pins (92 inputs and
37 outputs) lie on one 68.6-um edge, on M3 and M5, at a pitch of about
1.0 um per layer. The tile routes on M1 to M5.

5.2  Top
--------

The top places the tiles in two rows of eight. The south row is placed R0
and the north row MX, so every tile's pins face the 12-um spine between the
rows. The outline dimensions are derived below.

=======================================  =========================================  ==========
Dimension                                Sum                                        Value
=======================================  =========================================  ==========
Width of a row                           8 x 68.58 um + 7 x 8 um channels           604.6 um
Width of the top                         row, west block (19.5 um), an 8-um          634.7 um
                                         channel and 1.08-um margins
Height of the rows and spine             2 x 92.34 um + 12 um                       196.7 um
Height of the top                        rows, spine, two strips of about 5.2 um,   211.4 um
                                         two 1.08-um gaps and the margins
=======================================  =========================================  ==========

The outline is 634.7 x 211.4 um (134,185 um2), an aspect of 3.0:1 (run r12,
from the floorplan of the rebuilt tile). The ADC pins, the ``clk`` pin
between them and the ingress registers sit in the middle of the south edge,
the JESD pins and egress registers above each tile column on the north
edge, and the AXI slave, register file and control pin registers in the
west block at spine height, where ``axi_aclk`` enters. The ADC bus crosses the south row on M7 to the spine
centre, and the south row's outputs cross the spine and the north row on M7.
The top routes on M1 to M7, with M8 and M9 for power.

The top's own cells are placed only in the regions listed below, each sized
for its logic at 58%. The area per cell is taken as 0.15 um2, which makes the
planned 14,000 cells about 2,100 um2. Placement blockages cover the rest of
the channels and the spine, which then hold only buffers and repeaters.
The cell counts per region are planning estimates.

====================  ================================================  ======  ========
Region                Contents                                          Cells   Area at
                                                                                58%
====================  ================================================  ======  ========
West block            AXI slave, register file, control pin registers   4,000   1,030 um2
Spine band            broadcast, 16 source selects, configuration and   6,000   1,550 um2
                      control registers, repeaters
ADC cluster           ADC ingress registers and their drivers           1,500   390 um2
North band            JESD egress registers and their drivers           2,500   650 um2
Total                                                                   14,000  3,620 um2
====================  ================================================  ======  ========

The top's utilization is measured over these regions, because a figure over
the whole core would count the empty channels.

6  Clocking
===========

The core clock ``clk`` has a period of 904.22 ps (1105.92 MHz). ``axi_aclk``
has twice that period and is divided from ``clk`` in the transceiver's clock
controller, so the two are synchronous and every rising edge of
``axi_aclk`` coincides with a rising edge of ``clk``. The AXI slave hands
commands to the core with a request and acknowledge toggle pair and no
synchronizer. The largest skew between the two clock ports that the design
tolerates is given in the DDC integration notes, and the constraints add it
to the uncertainty of every path between the two clocks. Both clocks run at
10 ns in scan shift, with every clock gate open through its test enable.

Every path between the two clocks is timed for setup and hold, the paths
from the AXI slave's command fields (channel, register, data, strobes of a
write; channel and register of a read) into the register file's copies of
them included. In functional operation the slave loads a field only while no
command is outstanding and holds it from its request toggle until it has
seen the acknowledge, and the register file's assertions
``write_fields_stable`` and ``read_fields_stable`` check that in every run
of the top bench on the RTL; ``make check-crossing-bad`` sees both fail on a
copy of the slave whose fields follow the bus. In a scan capture cycle the
fields can change at the edge at which the copies capture, so their hold
check stays, and the layout meets it with delay cells.

``clk`` enters on the south edge between the ADC buses, at the array's
middle channel, beside the converters' clock divider in an RF-sampling
receiver. Its trunk rises up that channel to the spine and is split there in
halves down to the eight tile columns, on M6 and M7 at double width and
spacing, so that every column is reached through the same number of buffers
and the farthest tile lies half the die's width from the root. Each column's
trunk end feeds three taps: one beside each of the column's two tile clock
pins, at the middle of the tile's spine edge, and one register tap for the
top's own registers of that column.

The top's registers are grouped into clock branches, and each branch has a
root of its own that hangs from its column's register tap. The branches are
listed below.

=====================  ==================================================  ========
Branch                 Registers                                           Count
=====================  ==================================================  ========
Gate                   the registers behind one clock gate (source          44
                       select, ADC ingress, spine broadcast or JESD
                       egress); the root drives the gate
Free                   the ungated ``clk`` registers of one band (south     up to 24
                       strip, spine with the west block, north strip) in
                       one tile column, the column nearest the register
``axi_aclk``           every register of the AXI slave                      1
=====================  ==================================================  ========

A branch root drives a leaf tree built by the tree builder over its
registers, or a gate whose output drives that leaf tree. Before the leaf
trees are built, each gate is moved to the middle of its registers, which
shortens the leaf trees of groups spread along the spine. At the tree stage
every group is padded towards T, the latest tile's register arrival on
global routes, taken as the arrival at its clock pin plus the tile's
insertion delay from the tile's timing view at that pin's slew. A top group
that is later than T gets no pads and stays late, since padding every other
group to it would raise the insertion of the whole block, and each
picosecond of insertion costs each port path 0.05 ps of its window through
the 5% derate. The global routes read a group's leaf wires up to 78 ps slow
against extraction, so each group is balanced again on the routed top,
from extracted wires: pads are added or taken out next to its root, and the
drive of its root or one pad trims the rest, until its mean register
arrival equals the tiles' mean. The ADC ingress groups are aimed 12 ps
earlier, because a later capture edge needs more hold delay at FF on the
ADC inputs, which costs 1.6 times as much setup at SS. Hold is repaired
only after this balance, on extracted wires.

``axi_aclk`` enters on the west edge at spine height and runs through a copy
of the path that ``clk`` takes to column 0: the same trunk buffers at the
same spacing, at double width on M6 and M7, laid out along the north edge of
the spine and back. A register tap and a branch root follow, as in the west
block's ``clk`` branch, and the branch is balanced at SS like the
others. Both paths then hold the same trunk cells and about the same trunk
wire, so their arrivals at the crossing registers move together between
corners far more closely than a branch made of pad buffers does. The leaf
trees and pads still differ, and the residual skew between the crossing
registers of the two clocks is given at SS, TT and FF in the DDC
integration notes. The largest skew between
the two ports that the design tolerates is added to the uncertainty of every
path between the two clocks.

The scan chains follow the branches. At the top each chain leaves its tile
at a scan output and then passes through the top's own registers. Whole
branches are assigned to chains, near the chain's tile where possible, and a
branch is split over several chains only where it holds more registers than
one chain's share. A chain changes branch only behind a negative-level
lockup latch clocked with the register that feeds it, and the link from a
tile's scan output into the top's first register has one too, clocked from
the column's trunk end ahead of the tile's tap. A latch on the tap's own net
loaded it past the clock slew limit (92 ps against 60, run r16, attempt
a5). That latch opens half a period after its clock, and the tile's
registers arrive 190 to 215 ps after it (run r16, SS), so the link stays
safe while that difference is under half the period. The registers on ``axi_aclk`` end chain 0 behind a lockup
latch. The top keeps its 16 chains and the tile its four, whose lengths lie
within 10% of each other. The top's own parts of the chains are kept within
10% of each other too, apart from chain 0, which also carries the
``axi_aclk`` registers. The scan shift simulation passes through every chain
at both levels.

The skew budget of 100 ps between any two communicating registers, across
both levels, is shared as listed below. The layout measures each part with
the project's flat timing at SS and FF, midway between the early and late
arrivals, over pairs of registers that communicate.

===============================================================  ========
Part                                                             Budget
===============================================================  ========
Skew inside the tile                                             20 ps
Skew of the top's tree at the tile clock pins and top groups     40 ps
Mismatch between the tile's insertion delay and the top groups   20 ps
Reserve                                                          20 ps
Total                                                            100 ps
===============================================================  ========

A pair of the top's registers is held to the tree's part (40 ps), a top
register and a tile register to the tree's part and the mismatch (60 ps),
and a pair inside a tile to the tile's part (20 ps). A pair in two
different tiles sees the tree at the two tile pins and the two tiles'
own spread, within the same 100 ps.

Every port budget counts from the mean arrival of the clock at the port
registers, not from the clock port. The transceiver must therefore align its
own launching and capturing clocks to that arrival, which means including
the block's insertion delay in its clock tree. The insertion delay from the
``clk`` port to the port registers is an integration condition, given per
corner in the DDC integration notes. Sign-off holds each port register to
5% of the period (45.2 ps) from the mean arrival at the top's registers of
its clock. The plan aims at 20 ps at SS, TT and FF, since the port
registers of each interface sit in branches balanced to the tiles. The balance is
done at SS, so the spread at FF is measured, not derived. The JESD valid
registers are free registers of the north strip, on a branch of their own
beside the egress gates of their column.

7  Power
========

Static IR drop is at most 3% per rail over both levels, whose drops add. The
tile's share is 0.5% (3.5 mV at 0.7 V), measured from its M5 pins, where the
rails are short. The top's share is 2.5% (17.5 mV), measured from its feed
points on the M9 straps to the tile pins. The largest feed pitch at which
the top meets its share is an integration condition given in the DDC
integration notes. Standard-cell power with run low is at most 15% of full
load on the sustained workload, measured on the routed top. The ratio is
taken over the same cycles of the workload's stimulus with run held low from
power-up and with run dropped once the pipeline holds data, and the larger
of the two counts.

The grid of each level is listed below.

=====  ===================================================================
Level  Grid
=====  ===================================================================
Tile   M1 and M2 rails on every row, M5 straps of 0.312 um in VDD and VSS
       pairs every 5.4 um, which are the tile's supply pins
Top    M1 and M2 rails, M5 straps of 0.12 um every 10.8 um over the top's
       own rows, M8 pairs of 1.6-um straps every 10.8 um over the strips
       and the spine, and 2-um M9 straps alternating VDD and VSS every 3 um
=====  ===================================================================

The top reaches the tiles' M5 straps and its own M5 straps through via
stacks from M8 with 8 rows of cuts, which keeps their M6 pads at 0.6 um,
under the kit's 0.64-um limit on the width of M6.

8  Verification
===============

8.1  Reference model
--------------------

``model/ddc_model.py`` is the bit-exact and cycle-exact reference model. It
holds the arithmetic of section 2 and two cycle models: one tile at its
ports, and the top with 16 tiles at its pins, taking the settings left by
the AXI operations at each sync. Unknown state after power-up is carried as
unknown, so the model also shows which outputs are defined. ``python3 -m
pytest model`` runs its self-checks, listed below.

=====================================  ==================================================
Check                                  What it holds
=====================================  ==================================================
NCO                                    the four values of section 2.3, the table widths,
                                       and the error bound of 0.75 LSB
Coefficients                           sum 32768, centre 16384, symmetry, zero even taps,
                                       32-bit accumulator
Design                                 the design script reproduces the three tables
DC gain and stopband                   DC passes exactly, every stage above 55 dB
Rounding and saturation                ties away from zero, clipping of a worst-case
                                       pattern in HB1
Direct form                            the cascade against the sums of section 2.5
Tone                                   gain 0.5 at the NCO frequency
Latency                                adc_latency_cycles = 19 on the impulse vectors
Fill                                   least count 58, first delivered window after
                                       the reset
Control                                run and sync act at pin edge + 3, sync and write
                                       at one edge, run pauses lose no word
Hop                                    29 words of settling, reached exactly
=====================================  ==================================================

8.2  Vector formats
-------------------

``model/gen_vectors.py`` writes the test vectors into ``tests/cases/``, and
``python3 model/gen_vectors.py --check`` fails if the committed files differ
from what it writes. The files and their contents are listed in
``tests/cases/README.rst``. Every hex file starts with a banner of ``//``
lines, which ``$readmemh`` skips.

Each tile file (``tile_<scenario>.hex``) has one line per clk cycle, holding
one hex number of 30 digits. Its fields are listed below.

==========  ===============  ====================================================
Bits        Field            Use
==========  ===============  ====================================================
119         check_valid      1: compare ``out_valid`` in this cycle
118         exp_valid        expected ``out_valid``
117:86      exp_data         expected ``out_data``, compared when check_valid and
                             exp_valid are 1
85          rst_n            tile input
84          run_en           tile input
83          nco_sync         tile input
82          adc_valid        tile input
81:34       adc_data         tile input
33          cfg_wr           tile input
32          cfg_addr         tile input
31:0        cfg_data         tile input
==========  ===============  ====================================================

The inputs of line c are applied after clk edge c - 1 and sampled at edge c.
The expected outputs of line c are the values just after edge c, to be
compared before edge c + 1, for example at the falling edge.

Each top file (``top_<scenario>.hex``) has one line per clk cycle, holding one
hex number of 182 digits, with the same timing. Its fields are listed below.
``axi_aresetn`` follows ``rst_n``.

==========  ===================  ===============================================
Bits        Field                Use
==========  ===================  ===============================================
727         check_valid          1: compare ``jesd_valid`` in this cycle
726:711     exp_jesd_valid       expected ``jesd_valid[15:0]``
710:199     exp_jesd_data        expected ``jesd_data[511:0]``, tile i's word
                                 compared when check_valid and bit i of
                                 exp_jesd_valid are 1
198         rst_n                top input
197         run_en               top input
196         nco_sync             top input
195:0       ADC buses            {adc3_valid, adc3_data, ..., adc0_valid,
                                 adc0_data}, adc0_data at 47:0
==========  ===================  ===============================================

Each top file has an AXI file (``top_<scenario>_axi.hex``) with one operation
per line, as a hex number of 24 digits. Its fields are listed below. A list
ends with an operation of 0.

==========  ===============  ====================================================
Bits        Field            Use
==========  ===============  ====================================================
95:80       issue cycle      the line at which the testbench starts the operation
79:78       operation        1 write, 2 read, 0 end of list
77:74       wstrb            byte strobes of a write
73:72       response         expected BRESP or RRESP (0 OKAY, 2 SLVERR, 3 DECERR)
71:60       address          byte address
59:32       zero
31:0        data             write data, or expected read data
==========  ===============  ====================================================

The testbench waits for the handshakes itself and fails if a response has
not come before the next operation's issue cycle, or before a sync at or
after the issue cycle. The generator leaves at least 32 cycles between
operations and at least 64 cycles between an operation and the next sync or
reset, so that every write has reached its staged register when the sync
acts.

8.3  Testbench figures
----------------------

The tile and top testbenches print the figures listed below, which the
sign-off limits use. The testbench run that prints each figure is named with it.

=========================================  ==================================  =========
Figure line                                Measured on                         Limit
=========================================  ==================================  =========
``FIGURE output_samples_per_1000_cycles``  fewest words of any tile in a       >= 500
                                           1,000-cycle window with run high
                                           (``workload`` run of both
                                           testbenches)
``FIGURE adc_latency_cycles``              ADC pin to JESD pin less the group  <= 24
                                           delay, the same in every tile
                                           (top ``latency`` run, 19 expected)
``FIGURE run_latency_cycles``              ``run_en`` pin to the frozen or     <= 4
                                           resumed state, the same in every
                                           tile (top ``stops`` run, 4
                                           expected)
``FIGURE sync_latency_cycles``             ``nco_sync`` pin to the phase       <= 4
                                           load, the same in every tile
                                           (top ``latency`` run, 4 expected)
``FIGURE hop_mismatched_words``            words that differ between tiles     0
                                           with the same settings, from the
                                           30th word delivered after the load
                                           (top ``workload``, ``hop``,
                                           ``hop_runlow`` and ``pause`` runs)
=========================================  ==================================  =========

9  Channel stop of release 1.2
==============================

9.1  Origin
-----------

The channel stop of section 4.9 came after release 1.1 was frozen, so
release 1.2 made it as a functional ECO on release 1.1's routed top, signed
off by a configuration of its own with a frozen table. Tag ``v1.2`` (record
commit ``7cb265e``) holds the ECO's method, scripts and configuration. From
release 1.3 the channel stop is part of the RTL and of the top testbench,
and the top is built and signed off from them like the rest of the design.

9.2  Targets
------------

Release 1.2 set the targets listed below for the channel stop. Power is
taken at TT on the routed top with sign-off's extraction.

=========================================================  ======================================
Figure                                                     Target
=========================================================  ======================================
Sign-off of the top                                        SIGNOFF PASS, also with the release
                                                           bars
Setup at SS and hold at FF, top                            at least +10.4 and +4.7 ps
Setup at SS and hold at FF, flat                           at least +8.2 and +4.0 ps
Power, four channels stopped, others on the sustained      at most 80% of the same top with
workload                                                   every channel running
Power, every channel running                               within 1% of release 1.1's 293.3 mW
Idle-to-full-load ratio, coherent hop, both latencies      as in release 1.1
=========================================================  ======================================

The 80% bound is the request's. With release 1.1's figures the sum that it
stands for, twelve sixteenths of the tiles' 272.2 mW, four tiles at their
share of the 11.7 mW of run low and the top's own 21.1 mW, is 228.2 mW or
77.8% of 293.3 mW. A stopped tile could therefore draw several times the
power of run low and still meet 80%, so the run record also gives each
stopped tile's own power against a tile with run low. "As in release 1.1"
means the same bounds and the same measured values: the idle-to-full-load
ratio within its limit, no mismatched word after a coherent hop, an ADC
latency of 19 cycles, and run and sync latencies of 4 in every running
channel, also while four channels are stopped. The measured figures are
given in the DDC integration notes. The ECO had one more target, that no
cell of release 1.1 moved and none was removed beyond those that the change
needed, which a top built from the source does not have.

9.3  Testbench runs of release 1.2
----------------------------------

The runs of the top testbench from release 1.2 on are listed below. Those
of release 1.1 that wrote 0xFFFFFFFF to offset 0xC were made for a reserved
word, so from release 1.2 they write CONTROL with bit 0 clear and expect the
1.2 answers.

=====================  ===================================================================
Run                    Content
=====================  ===================================================================
``workload``           release 1.1's workload, with a copy of its AXI list
                       (``top_workload_axi_v12.hex``) in which CONTROL 3 is written
                       0xFFFFFFFE, so every channel runs and bits 31:1 are still read as
                       zero
``runlow``, ``idle``   run-low cases on that copy (``idle`` serves the power check only)
``axi``                release 1.1's register run, with CONTROL written with bit 0 clear
                       and read, answered and timed as in release 1.2
``latency`` to         release 1.1's other runs, unchanged
``meeting``
``stop``               in sequence, each from a reset: CONTROL's reset value, strobes,
                       readback, answers and latencies and the cases of section 7 of the
                       DDC interface; four channels stopped in traffic with the others
                       exact; resumes after odd and even counts, with run low and at
                       consecutive syncs, and twelve random sets of syncs and run pauses;
                       stops with run low and before a tile has filled; each reset alone
                       with channels stopped and the first access after it; the hop
                       vectors with four tiles stopped and resumed
``stop_workload``      the workload with channels 3, 4, 9 and 14 stopped at its sync, the
                       twelve others exact; the power check's stopped case (not in the
                       design file's list of twelve)
=====================  ===================================================================

10  Timing repair and power recovery
====================================

From release 1.3 every repair of the layout works on the ends that fail a
stated margin, and the last ones work on the parasitics that sign-off
extracts. The stages and their margins are listed below in the order in
which they run; the figures behind each margin come from the attempts of
run r18 and are given with it.

10.1  Repairs before routing
----------------------------

At placement, after the tree and on the global routes, the ends under the
stage's margin are first repaired cell by cell on their own paths. Where
ends stay under it, the repair that sizes the whole design together runs,
and every cell outside the fan-in cones of those ends goes back to the size
that it had before, so that passing cones keep their synthesized size; the
cones keep what the repair gave them. The repeaters that the repairs put on
the spine's and the strips' long nets belong to no region, and each one that
stands inside a region is placed in the buffer band beside it, on the nearer
side and at its own x, before legalisation.

==========================  ======  ===========================================================
Stage                       Margin  Derivation
==========================  ======  ===========================================================
Placement                   0 ps    The clocks are ideal at placement. The tile's latest end
                                    read +21.8 ps there and +8.0 ps after the tree, the loss
                                    being skew that only the tree sets, so a margin here would
                                    size cones for a skew that is not yet known; the tree stage
                                    repairs again.
Tree and global route       5 ps    Sign-off read the tile's latest ends 2.0 ps or more above
                                    the global-route estimate and the top's ADC inputs up to
                                    14.1 ps below it (run r18, attempts a4 and a6). The recovery
                                    and the final repair below keep the margins that these call
                                    for; here 5 ps leaves the final repair little to mend.
==========================  ======  ===========================================================

10.2  Power recovery
--------------------

Between global and detailed routing each level has a recovery stage. Its
candidates are the cells outside the clock network, port buffers and fill,
in order of falling setup slack. First every SLVT cell whose worst setup
slack stays at or above the recovery margin goes to its LVT twin, since an
SLVT cell draws a third to twice the internal power of its LVT twin at the
same size on the workload. Then each cell is tried at the smaller sizes of
its function and threshold, smallest first. A change stands when the cell's
worst setup slack at SS stays at or above the recovery margin, its hold
slack at FF does not fall under the recovery's hold margin or below its
value before, and no slew limit breaks. The changed cells are then
legalised and their nets routed again, which moves wires that no single
change saw; every end that this leaves under the margin, where it met the
margin before or had 0.5 ps more, gets the cells of its fan-in cone back at
their old masters, for at most two rounds.

=========================  ======  ===========================================================
Margin                     Value   Derivation
=========================  ======  ===========================================================
Setup, tile                11 ps   The level's setup target of +10.4 ps at sign-off. Sign-off
                                   read the tile's 200 latest ends 2.0 ps or more above the
                                   global-route estimate (run r18, attempt a4), so a path recovered to
                                   the margin keeps that much in hand.
Setup, top                 25 ps   +10.4 ps and the 14.1 ps by which sign-off read the top's
                                   ADC inputs below the global-route estimate in run r18's attempt a6,
                                   where their budget follows the mean clock arrival that the
                                   routed clock balance still moves.
Hold                       6 ps    The tree stage's hold margin.
=========================  ======  ===========================================================

The clock network is left to the tree stage, which builds it to its slew
target of 50 ps with a cluster of 24 sinks; its leaf buffers reached a
median 29.6 ps and at most 32.1 ps at SS in release 1.2, and one size down
broke the target, so the recovery does not size it.

10.3  Final repair on sign-off's extraction
-------------------------------------------

The final hold and setup repair of each level runs on the routed database,
against the SPEF that sign-off's own extraction writes of the stage's DEF,
one corner loaded in each session as in sign-off. It runs in two passes,
each on a new extraction of the result of the pass before:

- hold, at FF: hold cells on the ends under the hold margin, placed in free
  sites with every other cell held, and routed incrementally;
- setup, at SS: the drivers of nets over their slew limit sized up one size
  at a time, without buffers, since the design repair buffers every net into
  the tiles for sharper edges and the spine's region has no room for them;
  the ends under the setup margin repaired cell by cell, with every buffer
  kept; then hold cells taken out of late paths, nearest the end first,
  where hold at both corners stays above the hold margin.

Before release 1.3 the routed hold repair read the layout tool's own
extraction and aimed 9 ps past the constraints, since sign-off read some
paths 2.5 to 5.7 ps lower. The repair now reads the parasitics that
sign-off times, so that gap is gone at its cause; what remains is measured.
Each session reads the extraction before the constraints: the SDC chooses
the port budgets' reference register, the one nearest the mean clock
arrival, when it is read, and chosen on the layout tool's estimates that
register sat 6 ps from sign-off's at FF (run r22).

=========================  ======  ===========================================================
Margin                     Value   Derivation
=========================  ======  ===========================================================
Hold, both levels          6 ps    The hold target of +4.7 ps, the 0.37 ps by which the
                                   second pass read the first pass's repaired ends lower after
                                   the incremental route (tile, 17 ends, run r18, attempt a4), and the
                                   0.84 ps by which sign-off read the worst end below the
                                   repair's last reading, where the port budgets count from a
                                   reference register that the fill and the last pass moved:
                                   4.7 + 0.37 + 0.84 = 5.9, rounded up.
Setup, tile                11 ps   The setup target of +10.4 ps, rounded up: the repair reads
                                   sign-off's extraction, and the second pass reads the first
                                   pass's result again.
Setup, top                 16 ps   The flat setup target of +8.2 ps on the delivered files plus
                                   the 6.82 ps by which flat timing read the top's worst end,
                                   ``adc0_valid`` into the ingress, below the top's sign-off
                                   (+5.52 against +12.34 ps, run r20): in the flat session the
                                   port budgets count from a tile register nearest the mean
                                   arrival of all registers. 8.2 + 6.82 = 15.02, rounded up;
                                   above the level's own +10.4 ps target.
=========================  ======  ===========================================================
