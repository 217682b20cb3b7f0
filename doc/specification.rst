MLSD specification
==================

The MLSD is the soft-output PAM4 sequence detector of one lane of an 800G
optical module DSP. It takes the equalized sample stream of the lane, eight
8-bit samples a cycle, decides the most likely symbol sequence for a 1+aD
channel with ten Viterbi engines, and rates every hard bit with a 4-bit
reliability taken from a programmable list of dominant error events. The
output feeds the soft-decision FEC, sixteen hard bits and sixteen
reliabilities a cycle. Control and status are on an APB port with its own
clock.

The block is one level, ``mlsd``, implemented flat in ASAP7. It contains ten
engines, an event stage and fourteen 64x64 register-file macros. The ports,
registers and the timing seen at the ports are given in the interface
specification (``doc/interface.rst``). This document gives the function
bit-exactly, the micro-architecture, and the sizes, floorplan and clocking
that follow from them.

.. contents::
   :local:
   :depth: 2

Data flow
---------

Every clk cycle the equalizer may deliver one beat of eight samples with
``in_valid`` high. The beats are written into the sample ring, eight SRAM
banks that hold 512 beats. The stream is cut into sub-blocks of 16 beats
(128 symbols). When the 20-beat window of a sub-block (two beats before it,
its sixteen beats, two beats after it) is in the ring, the sub-block is
dispatched to the next engine in turn.

An engine runs the 160 symbols of the window, one symbol a cycle: 16 symbols
of lead-in, the 128 core symbols and 16 symbols of lead-out. It writes the 128
core decisions, 16 bits a beat, into the decision ring. The samples of the
core beats are copied into the decision ring straight from the sample read
bus as the engine fetches them.

The decision buffer reads the decision ring back in stream order, one beat a
cycle, at a fixed time after each sub-block's dispatch. The event stage
computes the residuals, the metric increment of every programmed error event
at every start position, and from those the reliability of every hard bit.
The output beat leaves the block on ``out_valid`` with its hard bits, its
reliabilities and the ``in_start`` flag it came in with.

Throughput
~~~~~~~~~~

A sub-block takes one engine 160 cycles. Ten engines then retire
10 x 128 / 160 = 8 symbols a cycle, which is the full input rate of one beat
a cycle. An engine takes the first symbol of its next sub-block in the cycle
after the last symbol of the current one, so no engine cycle is idle at full
rate. Dispatches are aligned to a 16-cycle slot grid (see Dispatch), and at
full rate one sub-block is ready every 16 cycles, so every slot dispatches
one sub-block and the ten engines stay busy.

Numbers and symbols
-------------------

Samples are signed 8-bit integers (two's complement), sample 0 of a beat in
bits 7:0 and first in time. Symbols are PAM4 levels with index v in 0 to 3
and value x = 2v - 3, so -3, -1, +1 and +3. The hard bits of a symbol are the
Gray code of its index:

======== ===== =========
index v  x     Gray bits
======== ===== =========
0        -3    00
1        -1    01
2        +1    11
3        +3    10
======== ===== =========

Bit 1 of the Gray code is the MSB. A step of one level flips exactly one Gray
bit: the step between indices 1 and 2 flips the MSB, the steps between 0 and 1
and between 2 and 3 flip the LSB.

The channel is y = L (x + a x') with x' the previous symbol, L = 16 sample
LSBs and a = k/64, where k is the 6-bit tap (0 to 63) set over APB. The
noiseless sample therefore lies within +/- 16 x (3 + 3 x 63/64) = +/- 95.25.
Expected values are kept in quarter LSBs, so that they are integers:

    S(p, v) = 64 x + k x'        with x = 2v - 3 and x' = 2p - 3

Streams
-------

A stream starts with the first valid beat after reset, or the first valid beat
after a stream end. Its beats are numbered i = 0, 1, 2, ... and its symbols
n = 8i + position. Samples before the first beat read as zero.

A stream ends when ``in_valid`` has been low for T consecutive cycles, where T
is the stream-end timeout (APB field ``IDLE.TIMEOUT``, default 64). Values of
the field below 32 act as 32, so that the dispatch queue stays bounded (see
Dispatch). A valid beat after T - 1 empty cycles continues the stream; a valid
beat after T or more empty cycles starts a new one. At the stream end, beats
past the last beat read as zero, every sub-block that still waits for its
window is made ready at once, and the event stage drains with the positions
past the last symbol outside the stream. Every input beat therefore reaches
the output, and nothing in the output depends on memory contents from before
the stream.

Sub-block s of a stream holds the core beats 16s to 16s + 15. Its window is
beats 16s - 2 to 16s + 17. A window beat is valid when it exists in the stream
(index 0 or more, and not past the last beat); an invalid window beat reads as
eight zero samples. The last sub-block of a stream may hold fewer than 16 core
beats.

Block starts
~~~~~~~~~~~~

``in_start`` marks the first beat of an FEC block. The flag is carried with
its beat through the block and appears on ``out_start`` with that beat, for
every beat, whatever its position. Detection never depends on it. An
``in_start`` whose distance in beats from the previous ``in_start`` of the
same stream is not a multiple of 16 counts as a framing error (counter
``FRAMING``). The first ``in_start`` of a stream is never an error.

Engine
------

Each engine runs the Viterbi algorithm on the 4-state trellis of the 1+aD
channel. The state is the level index of the previous symbol. The engine takes
the tap k that was current when its sub-block was dispatched and keeps it for
the whole window, so a sub-block never mixes two taps.

Branch metric
~~~~~~~~~~~~~

For window symbol u with sample y, the metric of the branch from state p to
state v is

    BM(p, v) = floor((S(p, v)^2 - 8 y S(p, v)) / 256)

This is 16 (y - S/4)^2 - 16 y^2 scaled by 1/256; the y^2 term is common to
all branches and is dropped. floor is rounding toward minus infinity (an
arithmetic shift right by 8). With y in -128 to 127 and |S| at most 381,
BM lies in -957 to 2091 and fits a 13-bit signed number.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 14-bit unsigned numbers taken modulo 2^14. At window symbol
0 every path metric is taken as 0 (the four states start equal), which loads
the new sub-block without a clear cycle. At each symbol u:

    cand(p, v) = (PM(p) + BM(p, v)) mod 2^14
    PM'(v)     = cand(p*, v)

where p* is the smallest p for which no other q has cand(q, v) below
cand(p, v). Comparison is modular: a is below b when (a - b) mod 2^14 is
2^13 or more. The true spread of the path metrics never exceeds
2091 + 957 = 3048, and the spread of the candidates never exceeds 6096, which
is under 2^13, so the modular comparison gives the same result as an exact
one.

Survivors and decisions
~~~~~~~~~~~~~~~~~~~~~~~

Each state keeps a register-exchange survivor of the 16 level indices before
it, most recent first. At each symbol u:

    surv'(v) = [p*] followed by the first 15 entries of surv(p*)

The survivors are not cleared between sub-blocks; the 16 lead-in symbols
flush them before any decision is taken. After the update at symbol u, the
best state b is the smallest v with no other state below it (the same modular
comparison on PM'), and the decision for window symbol u - 16 is entry 15 of
surv'(b). Decisions are kept for window symbols 16 to 143, taken at u = 32 to
159, so every core symbol sees all 16 symbols of lead-out.

Event stage
-----------

Residuals
~~~~~~~~~

For every symbol m of the stream with sample y and decided index v
(x = 2v - 3), and with x' the decided value of symbol m - 1 (0 for the first
symbol of the stream), the residual in quarter LSBs and its tap product are

    R(m)  = 4 y - 64 x - k x'
    KR(m) = k R(m)

For a position past the last symbol of the stream, R and KR are 0.

Error events
~~~~~~~~~~~~

Event e is a pattern of four steps eps(0) to eps(3), each -1, 0 or +1 level.
Its length len is one more than the index of its last non-zero step; an event
with no non-zero step is disabled. Applied at start symbol n with sign
sigma (+1 or -1), it changes the decided index of symbol n + j by
sigma x eps(j). The candidate exists only when n is in the stream, n + len - 1
is in the stream, and every changed index stays within 0 to 3.

The event changes the expected signal at symbol n + j, j = 0 to 4, by
sigma (128 eps(j) + 2 k eps(j - 1)) quarter LSBs, with eps(-1) = eps(4) = 0.
The increase of the squared error, in sixteenths of an LSB squared, is
D - 2 sigma C, with

    P = sum over j = 0..3 of eps(j) R(n + j)
    Q = sum over j = 0..3 of eps(j) KR(n + j + 1)
    C = 128 P + 2 Q
    D = sum over j = 0..4 of (128 eps(j) + 2 k eps(j - 1))^2
      = N1 (16384 + 4 k^2) + 512 k N2

where N1 is the number of non-zero steps and N2 is the sum of
eps(j) eps(j - 1) for j = 1 to 3. D depends only on the event and the tap.

Both signs are kept: inc+ = D - 2C and inc- = D + 2C, each with its own
legality test, because at the inner levels the two signs flip different bits.

Reliability
~~~~~~~~~~~

A candidate's rating is

    rel(inc) = min(15, max(0, inc) >> (8 + CLIP))

with ``CLIP.SCALE`` in 0 to 3 (default 2). Clipping is monotone, so it is
applied before the minimum.

At symbol n + j the candidate (e, n, sigma) steps the index v by
d = sigma eps(j). A step up (d = +1) flips the MSB when v = 1, else the LSB;
a step down (d = -1) flips the MSB when v = 2, else the LSB. The candidate's
rating goes to the bit that its step flips, at every symbol where the event
has a non-zero step. The reliability of a hard bit is the minimum rating over
all its candidates, or 15 when it has none. Each pair (e, j) gives at most one
candidate to each bit, so a bit has at most 4 x NUM_EVENTS candidates, from
events that start in the same beat or in the one before.

Example: index 1 (Gray 01), event [+1], residual +0.9 level units. The step up
rates 1.4 and flips the MSB, the step down rates 8.6 and flips the LSB, and
both bits keep their own candidate.

Configuration sets
~~~~~~~~~~~~~~~~~~

Every sub-block carries a one-bit configuration tag from its dispatch. The
candidates of an event use the tap, event list and clip scale of the sub-block
that holds the event's start symbol n, including the residuals R and KR that
the event reads from the following sub-block. A configuration change therefore
shows first at the first beat of the tagged sub-block, where bits of symbols
0 to 2 can hold candidates of both sets.

Output
~~~~~~

Each output beat carries, for symbol i of the beat (i = 0 to 7), the Gray bits
of its decision in ``out_hard`` bits 2i+1:2i, and the reliability of hard bit
j in ``out_rel`` bits 4j+3:4j. Beats leave in stream order, one for every
input beat, with the ``in_start`` flag of the beat on ``out_start``.

Counters
~~~~~~~~

``FRAMING`` counts framing errors (16 bits) and ``ZERO_REL`` counts output
bits whose reliability is 0 (32 bits). Both saturate at their largest value.

Configuration
-------------

The APB registers are in the pclk domain. Tap, event list and clip scale are
written to shadow registers and take effect together when ``COMMIT`` is
written: the committed values then cross to the clk domain by a request and
acknowledge handshake. Idle enable and timeout cross by a second, separate
handshake when ``IDLE`` is written, and a counter clear rides on that second
handshake when ``CLEAR`` is written. The outcome of each collision is in the
interface specification.

In the clk domain a committed configuration is held pending and applied in
one of two ways:

- at the next dispatch, whose sub-block and all later ones carry the new tag;
- at once, if the block is drained (no stream active, no sub-block waiting
  or in an engine, and nothing in the decision ring or the event stage).

The configuration store keeps one set for each tag value. Applying a
configuration writes the set of the new tag and flips the current tag. The
acknowledge returns once the first beat of the new tag has left the event
stage, or at once for a drained block. Only then can software commit again,
so the set of the old tag is never overwritten while a beat that uses it is
in flight. Idle enable, timeout and the counter clear apply as soon as their
transfer arrives, so they never wait for traffic.

After reset both domains hold the default configuration. The pclk domain sends
both channels automatically after its own reset ends, and again whenever it
sees the clk domain come out of reset, so the two domains always end up
holding the same values.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asynchronous at its pin and passes a two-flop reset synchronizer in its own
domain, which asserts at once and releases on the second clock edge after the
pin rises. All other flops use the synchronized reset synchronously, or have
no reset. In ``test_mode`` the synchronizers are bypassed so that the tester
owns reset. The root clock gates are forced open while the clk domain is in
reset, so the synchronous reset reaches every gated register.

A clk reset alone clears every stream, sub-block, engine, decision and counter
in flight; the samples in the SRAMs are left but never read again. The pclk
registers keep their values, a configuration transfer in flight completes
after the reset, and the pclk domain then re-sends both channels. Until the
re-sent configuration is applied, the clk domain runs with the default
configuration, and it applies the re-sent one at a sub-block boundary like any
other change.

A presetn reset alone returns every APB register to its default and abandons
a transfer in flight. The pclk domain then sends the defaults, which the clk
domain applies like any other change. Stream processing goes on throughout.

The minimum reset lengths are:

========= =====================================================
reset     minimum low time
========= =====================================================
rst_n     16 clk cycles, and at least 3 pclk cycles (15 ns)
presetn   3 pclk cycles
========= =====================================================

rst_n must last three pclk cycles so that the pclk domain sees the clk domain
in reset through its two-flop synchronizer and re-sends the configuration.

Micro-architecture
------------------

The units, their modules and the interfaces between them are fixed here so
that each unit can be built and checked on its own. Cycle numbers count rising
clk edges. Shared sizes are parameters in ``rtl/mlsd_pkg.sv``.

====================== ======================================================
module                 contents
====================== ======================================================
mlsd                   top: ports, reset synchronizers, root clock gates, units
mlsd_input             input flops, streams, framing, ring writer, dispatch
mlsd_sample_buffer     8 banks, read mux, two read buses
mlsd_engine (x10)      prefetch pairs, branch metrics, ACS, register exchange
mlsd_decision_buffer   sample copy, decision queues, 6 banks, ordered reader
mlsd_event             residuals, correlations, increments, ratings
mlsd_reliability       per-bit minimum, output flops, zero-rating count
mlsd_apb               APB slave and pclk registers
mlsd_config_sync       both handshakes, configuration store and tag
mlsd_counters          counters and the snapshot handshake to pclk
mlsd_idle              drain detection and root clock gate enables
mlsd_ram_64x64         fakeregfile_64x64 wrapper
mlsd_clock_gate        ICG wrapper
mlsd_sync              two-flop synchronizer
mlsd_reset_sync        reset synchronizer with test bypass
====================== ======================================================

Sample ring
~~~~~~~~~~~

The input stage keeps an absolute write position wp (9 bits, modulo 512).
A new stream starts at base position P, the first multiple of 16 at or after
wp, so that every sub-block starts on a multiple of 16 and the streams never
share a window position. Beat i of the stream is stored at position
pos = (P + i) mod 512, in bank pos mod 8 at row pos / 8 (bits 8:3). A read of
a position returns the beat two cycles after the request.

Dispatch
~~~~~~~~

A free-running 4-bit slot counter, reset to 0, divides time into 16-cycle
slots. A sub-block is ready once its window has been written (the beat 16s+17
of its stream, or the stream end). Ready sub-blocks wait in order in a queue
of four entries. At slot phase 14 the dispatcher takes the head of the queue,
if any, assigns it to the next engine in round-robin order and opens that
engine's clock gate; at slot phase 0, two cycles later, it presents the
dispatch command to the engine and the descriptor to the decision buffer.

At most one sub-block is dispatched a slot, so an engine, which is busy for
ten slots, is always free when its turn comes. Sub-blocks are ready at most
once every 16 input beats; the timeout of at least 32 cycles between streams
bounds the extra sub-blocks that a stream end releases, so the queue of four
never overflows. An assertion checks both.

The dispatch command carries:

=========== ====== ===================================================
field       bits   meaning
=========== ====== ===================================================
base        5      position of core beat 0, bits 8:4 (bits 3:0 are 0)
first       1      sub-block 0 of its stream: window beats -2, -1 invalid
nvalid      5      valid window beats from core beat 0 on (1 to 18)
ncore       5      core beats that exist (1 to 16)
last        1      the stream's last beat is core beat ncore - 1
start_mask  16     in_start of each core beat
tag         1      configuration tag
tap         6      the tap of that tag's set
=========== ====== ===================================================

Sample reads
~~~~~~~~~~~~

Engine e (0 to 9) reads its window in pairs of beats: pair j holds window
beats 2j and 2j + 1. For a dispatch at cycle t0 it requests pair j in cycle
t0 + 16j + e + 1, j = 0 to 9. The two beats of a pair are in adjacent
positions and so in different banks, and in each cycle at most one engine
requests, so the two read buses never conflict and no engine ever waits. An
invalid beat is not requested; the engine uses zeros. Pair j reaches the
engine in cycle t0 + 16j + e + 3, before the engine needs it at
t0 + 16 + 16j.

Engine timing
~~~~~~~~~~~~~

The engine processes window symbol u in cycle t0 + 16 + u. It emits the
decision record of core beat j (sixteen 2-bit level indices, symbol 0 in
bits 1:0) in cycle t0 + ``ENGINE_RECORD_DELAY`` + 8j, with its decision-ring
slot. The next dispatch to the same engine comes 160 cycles or more after t0.

Decision ring
~~~~~~~~~~~~~

The decision ring has 256 slots; slot = pos mod 256, so a sub-block fills the
16 slots from base x 16. Six banks hold it:

- samples: bank slot mod 4, row slot / 4, written from the read bus when an
  engine fetches a core beat;
- decisions: bank 4 + slot bit 1, row {slot bits 7:4, bit 2, bit 0}, in the
  16-bit lane slot bit 3 (bits 15:0 or 31:16) under the write mask.

The two slots that share a decision word are beats j and j + 8 of one
sub-block, whose decisions are all written before either is read. The records
of one batch, which all engines emit in the same cycle, wait in one register
per engine; each decision bank takes one a cycle, lowest engine first, and
at most eight engines emit in one batch, so every batch is written within
eight cycles, before the next.

The reader starts core beat j of a sub-block dispatched at t0 in cycle
t0 + ``READ_OFFSET`` + j, with READ_OFFSET = ENGINE_RECORD_DELAY + 128, and
gives the event stage one beat a cycle for ncore cycles. Reads and writes of
one word never meet: a sub-block's slots are reused only by the sub-block
sixteen positions later, dispatched at least 256 cycles after it.

The beat that the reader gives the event stage carries: valid, the 64 sample
bits, the 16 decision bits, start, tag, first (beat 0 of a stream) and last
(the stream's last beat).

Event stage and reliability
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event stage holds beats B - 1, B and B + 1. It computes the candidates of
the events that start in beat B once B + 1 has arrived, or at once when B is
the last beat of its stream. Its output, one beat for every input beat and in
the same order, leaves a fixed number of cycles later through the output flops
of ``mlsd_reliability``.

Clock gates and idle
~~~~~~~~~~~~~~~~~~~~

There are eleven root clock gates, one for each engine and one for the event
stage with the reliability unit. The input stage, sample buffer, decision
buffer, configuration store, APB crossings and counters are ungated. With
``IDLE.ENABLE`` low all gates are open. With it high, an engine's gate is open
from its scheduling at slot phase 14 until its last decision record has left,
and the event stage's gate is open while a descriptor is in the decision
buffer or a beat is in the event stage. The gate enables come from flops, and
each gate opens two cycles before the first edge that its unit needs. Every
gate's test enable is ``scan_en``.

Latency
-------

From a beat at the input to the same beat at the output the latency depends
only on the beat's place in its sub-block and on the slot phase at which the
sub-block's window completes. The exact figures, as measured on the RTL by the
testbench, are in the interface specification.

Sizes, floorplan and clocking
-----------------------------

The outline, region widths, macro and pin placement and the clock tree are
derived from the synthesized scan netlist in ``doc/floorplan.rst``.
