MLSD integration notes
======================

The MLSD is one flat hard block. It takes the equalized sample stream of a
lane on its west edge, one 64-bit beat a clk cycle, and gives the
soft-decision FEC one 80-bit beat a cycle on its east edge. It is controlled
over APB on its north edge, in its own clock domain. This note gives what
the chip integrator needs beyond the port and register tables of the
interface specification.

Clocks
------

=========== ================================= =============================
clock       functional                        scan shift
=========== ================================= =============================
clk         1.020 GHz (980 ps), 1.063 GHz     100 MHz (10 ns)
            (941 ps) in the ECO revision
pclk        200 MHz (5 ns)                    100 MHz (10 ns)
=========== ================================= =============================

clk follows the lane's baud rate and pclk is asynchronous to it. Every
crossing between them is inside the block, through synchronizers and
handshakes, so the chip needs no timing relation between the two clocks and
should declare them asynchronous. The configuration handshakes and the
counter snapshot need both clocks, so both must run whenever the block is
out of reset.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low and asynchronous at the pins, and each is released through a
two-flop synchronizer in its own domain.

=========== ===============================================================
reset       minimum low time
=========== ===============================================================
rst_n       16 clk cycles, and at least 3 pclk cycles (15 ns), with both
            clocks running
presetn     3 pclk cycles, with pclk running
=========== ===============================================================

The two resets can be asserted and released in any order, together or
apart. Each domain starts with the default configuration, and the pclk
domain re-sends its values whenever either domain leaves reset, so the two
agree without software help. A reset of one domain alone leaves the other
running. A clk reset drops every beat in flight, and the next valid beat
starts a new stream. The first beat taken is the one sampled at the third
clk edge after ``rst_n`` rises. An APB access may start in the first pclk
cycle after ``presetn`` rises and waits two cycles for the synchronizer.

Configuration
-------------

The tap, clip scale and event list are written to shadow registers and
applied together by a commit. The procedure is:

#. After reset, wait until ``STATUS`` reads 0x4 (clk domain out of reset,
   nothing pending).
#. Write ``TAP``, ``CLIP`` and the ``EVENTn`` registers.
#. Write 1 to ``COMMIT``.
#. Poll ``STATUS`` until bit 0 is 0.

With traffic the new set applies from the next sub-block dispatched, and
the commit stays pending until that sub-block's first beat has left the
block, about 200 clk cycles plus the handshake. With no traffic it applies
at once. Each event is rated with the set of the sub-block in which it
starts, so the change shows from the first beat of that sub-block on, and no
beat is lost. A second commit while one is pending is refused with
``apb_pslverr``, so the poll is needed before each commit. Shadow writes
while a commit is pending are accepted and wait for the next commit.

``IDLE`` and ``CLEAR`` use a second handshake, which applies within a few
pclk cycles with or without traffic. Poll ``STATUS`` bit 1 before the next
write to either of them.

Idle and the stream-end timeout
-------------------------------

``IDLE.TIMEOUT`` (T, default 64, values below 32 act as 32) is the number
of clk cycles without a valid beat after which a stream ends. The detector
then flushes the stream's tail to the output, and the next valid beat starts
a new stream with a fresh lead-in. T must therefore be longer than the
longest gap that the equalizer makes inside a stream. The last beat of a
stream reaches the output T cycles plus a fixed tail latency plus the slot
wait after it arrives, as given in the interface specification.

With ``IDLE.ENABLE`` set, the root clock gates of the engines and the event
stage close once the stream has ended and the block has drained. They open
again by themselves when traffic resumes, without loss and without software
action. The target for standard-cell power with the lane idle (clock
running, valid low) is at most 15% of that of the sustained workload. With ``IDLE.ENABLE`` clear
every gate stays open.

Port timing
-----------

The block is signed off with the following budgets at its ports. They count
from the mean clock arrival at the block's clock pins. Every output is
driven by a flop.

============ ======= ========================= ============ ============= ============
ports        edge    budget                    at 980 ps    at 941 ps     driver, load
============ ======= ========================= ============ ============= ============
in_*         west    input delay 40% of clk    392 ps       376.4 ps      BUFx4, 4 fF
out_*        east    output delay 50% of clk   490 ps       470.5 ps      BUFx4, 4 fF
apb_*        north   45% of pclk each way      2.25 ns      2.25 ns       BUFx4, 10 fF
all ports    any     25% of 10 ns in shift     2.5 ns       2.5 ns        BUFx4, 10 fF
============ ======= ========================= ============ ============= ============

The driver is ``BUFx4_ASAP7_75t_L``. In the functional mode, ``rst_n``,
``presetn``, ``scan_en`` and ``test_mode`` are timed with the 40% input
budget.

Scan
----

============ ===== =========================================================
port         dir   use
============ ===== =========================================================
scan_en      in    shift enable, and the test enable of every clock gate
test_mode    in    bypasses the reset synchronizers, so that the tester
                   drives the resets from the pins
scan_in      in    16 chain inputs
scan_out     out   16 chain outputs
============ ===== =========================================================

Chains 0 to 14 are clocked by clk and chain 15 by pclk. The chains are
stitched by location after placement, and their order and length are in the
inserted netlist. The kit's scan flops have only an inverted output, so the
chains invert between flops, and the pattern tool must take the polarity
from the netlist. The first stages of the synchronizers and the macros are
not on the chains.

============ ========= =========== ===========================================
mode         scan_en   test_mode   clocks
============ ========= =========== ===========================================
functional   0         0           clk 980 ps (941 ps), pclk 5 ns
scan shift   1         1           clk and pclk 10 ns
============ ========= =========== ===========================================

Only these two modes are signed off.

The tester must hold ``rst_n`` and ``presetn`` high for the whole shift. In
shift, ``test_mode`` takes the synchronizers out of the reset path, so a reset
pulse would clear the functional registers and the synchronizer stages while
the chains load. The shift constraints therefore hold both resets at 1 by
case analysis, and their recovery and removal are timed only in the
functional mode. A reset may be pulsed between loads, with ``scan_en`` low
(capture), for at least the minimum low time above.

Views
-----

``make views`` builds the hand-off views of both revisions, the 1.020 GHz
base (``mlsd``) and the 1.063 GHz ECO (``mlsd_eco``), from a clean checkout.

=========== ===============================================================
view        content
=========== ===============================================================
GDS         the routed layout
LEF         the abstract, with signal and power pins and obstructions
Liberty     the timing model at the sign-off corners
netlist     the routed Verilog netlist with scan
SPEF        the extracted parasitics of the routed block
SDC         the constraints of both modes
=========== ===============================================================

The block's static IR drop is signed off with a bump array over it, one bump
per rail every 50 um with a row over each bank row. The chip's bump plan
over the block must give at least that feed.

What the block does not do
--------------------------

- There is no backpressure. The input cannot be stalled and the FEC cannot
  hold the output.
- APB has no byte enables. Every access is a 32-bit word, and the low two
  address bits are ignored.
- ``in_start`` is carried to ``out_start`` and checked for framing, but the
  detector does not use it and does not find block boundaries itself.
- The SRAMs are not on the scan chains and have no built-in self-test.
