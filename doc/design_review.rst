MLSD design review
==================

The plan of the MLSD was reviewed before design work by working concrete
cases through it: traffic patterns, resets, mode changes, area against the
floorplan, and timing and power budgets at each corner. Every fault that a
case could show is listed here with its severity, the fix as built (the
specification gives the detail) and the test or run that covers it. The
cases found by the same kind of reading of the built design follow, and the
last table lists where the built design departs from the plan, with the case
behind each change.

Testbench runs are named by their plusarg (``+test=events``). Flow runs are
named by stage, and their records are in ``runs/``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - Failing case
     - Severity
     - Fix as built, or reason for none
     - Covered by
   * - R1
     - An event that starts at symbol 4 to 7 of beat B reaches into beat
       B + 1, through its later steps or through the aD tail. A stage that
       holds only B - 1 and B sees half the correlation and rates such an
       event 3.4 where the true increment is 1.8.
     - high
     - The event stage holds beats B - 1, B and B + 1 and rates the events
       that start in B once B + 1 has arrived, or at once when B is the last
       beat of its stream.
     - ``+test=events`` (events at positions 4 to 7 and across sub-block
       boundaries, bit-exact against the model)
   * - R2
     - A symbol at level index 1 with residual +0.9 and event [+1] has two
       legal candidates. Stepping up rates 1.4 and flips the MSB, stepping
       down rates 8.6 and flips the LSB. Keeping only the better sign leaves
       the LSB at 15. This hits every symbol at an inner level.
     - high
     - Both D - 2C and D + 2C are kept for every event and start, each with
       its own legality test, and each is routed to the bit that its step
       flips.
     - ``+test=events`` (inner-level symbols with both signs legal) and the
       mutants of the sign-off bench
   * - R3
     - At full load the eight writing engines finish records together at
       slots 14 apart, all of one parity, so a bank chosen by slot bit 0
       takes every record of a batch. With four adjacent slots in one word,
       the reader at slot 16u + 11 meets the write of slot 16u + 15 on the
       same word.
     - medium
     - Decision bank 4 + slot bit 1, so neighbouring records alternate banks
       and two retire a cycle. Lanes are chosen by slot bit 3, not bit 7 as
       first fixed (see design changes).
     - Word assertion in the RAM wrapper, in ``+test=workload`` and
       ``+test=gaps``
   * - R4
     - A tap or event-list change loaded at dispatch reaches the event stage
       about ten sub-blocks early. About 1,200 symbols decided with the old
       tap are rated with the new one, and a new event list is used before
       its D is recomputed.
     - high
     - Every sub-block carries a one-bit configuration tag from dispatch to
       the event stage, which uses the set of the sub-block that holds an
       event's start symbol. The next commit waits until the first beat of
       the new tag has left.
     - ``+test=config_change``
   * - R5
     - The lead-in of sub-block 0 is ring positions 510 and 511, never
       written since reset. The netlist output then depends on the SRAMs'
       start state, and after a clk reset in mid-traffic the lead-in is the
       old stream.
     - medium
     - A stream starts at the first valid beat after reset or a stream end,
       at the next multiple of 16 in the ring. Samples before it read as
       zero and no candidate starts before its first symbol.
     - ``+test=clk_reset``, ``+test=both_resets``, on RTL and on the
       netlists in sign-off
   * - R6
     - A burst of 16N beats followed by silence leaves sub-block N - 1
       waiting for two lead-out beats and the event stage waiting for one
       more beat, so 17 beats never reach the FEC.
     - high
     - A stream ends after ``IDLE.TIMEOUT`` cycles without a valid beat
       (default 64, at least 32). Missing beats read as zero, waiting
       windows are released and the event stage drains.
     - ``+test=stream_end``
   * - R7
     - With the engine gates closed, the beat that completes a window
       reaches the idle unit in the cycle of the dispatch, so the first
       gated edge comes a cycle after the command and the command is lost.
       Holding the command a cycle instead loses a cycle every 160.
     - high
     - Dispatch on the 16-cycle slot grid. The engine is chosen and its gate
       opened at slot phase 14, and the command follows at phase 0.
     - ``+test=idle`` (valid resuming at every phase of the gate closing)
       and the assertion that no command meets a closed gate
   * - R8
     - Idle enable set on a lane that has had no traffic since power-up is
       loaded at a sub-block boundary, which never comes, so the gates stay
       open in idle.
     - medium
     - Idle enable, timeout and counter clear travel on their own handshake
       and apply as soon as it arrives.
     - ``+test=idle`` (idle enable set with no traffic) and the idle power
       script on the workload run
   * - R9
     - With equal thirds, the east holds 20,000 cells and six macros at 63%
       of its free area and the middle 59%, against 31% in the west. At 52%
       the east and middle need 77 and 70 um beside the 63 um of the west,
       210 um against 185 um.
     - high
     - Region widths come from each unit's synthesized area, and four
       engines sit in the west band between the sample rows. The CI
       floorplan check holds each region's density.
     - First placement run (utilization by region)
   * - R10
     - A 50 ps SRAM clock lead at SS is about 31 ps at FF, against 50 ps of
       macro hold and 8 ps of uncertainty. A writer flop whose clock parts
       from the bank's near the root has -10 ps of hold slack, so up to
       2,000 macro inputs would need delay cells.
     - high
     - The macro clock pins are tapped about 80 ps ahead at SS (about 50 ps
       at FF), and each bank's inputs come from registers placed beside it.
     - First clock-tree run (macro-pin hold at FF and hold-buffer count)
   * - R11
     - One feed point per bump at a 50 um pitch overstates the static drop.
       The SRAMs alone are about 1 W/mm2 and the block near 2 W/mm2, so it
       would read 3.3% to 3.9% against the 3% limit.
     - medium
     - Each bump is modelled as the points of the M9 straps under its 16 um
       pad, one bump per rail every 50 um with a row over each bank row, and
       two M5 straps cross every macro.
     - First signoff run (IR check)
   * - R12
     - Counted at 12-bit metrics one engine is about 4,700 cells, so ten
       engines are 47,000 to 58,000 cells against the planned 25,000, and
       the block about 66,000 even at four events.
     - high
     - The engine is written for area (shared branch-metric terms, samples
       copied from the read bus instead of a delay line). NUM_EVENTS is set
       to 4 after the first synthesis, the planned size is corrected to the
       measured 113,731 cells, and the outline and regions follow the
       measured scan netlist. Nothing is padded or cut.
     - First synthesis run (cells and area by unit)
   * - R13
     - The locked clk setup uncertainty is 29.4 ps. An ECO SDC that takes 3%
       of 941 ps (28.2 ps) fails the constraint check, and an SRAM input
       flop swapped to a faster cell turns its FF hold slack of +10 to +20
       ps negative.
     - low
     - The ECO keeps 29.4 ps, and never swaps a flop that drives an SRAM pin
       without a hold check at FF in the same round.
     - Each ECO round's signoff run; round 1 in runs/eco-02 and eco-07
       (no flop that drives an SRAM input swapped, bank hold at FF 11.0 ps
       and up); rounds 2 and 3 in eco-08 and eco-09 (SRAM input hold at
       FF 10.9 ps after each routed round; round 3 takes back any swap or
       clock move that leaves a path under 12 ps of hold, SRAM inputs
       included); the ECO revision's whole run in signoff-08 and
       signoff-09

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - Failing case
     - Severity
     - Fix as built, or reason for none
     - Covered by
   * - M1
     - The plan had test_mode open the clock gates and also made scan_en
       their test enable, two rules for the one test input of each gate.
     - minor
     - ``scan_en`` is the test enable of every clock gate. ``test_mode``
       only bypasses the reset synchronizers.
     - Scan shift simulation through every chain
   * - M2
     - A 16-entry register exchange with a registered best-state select
       emits the last core symbol's decision one step early, before it has
       seen all 16 lead-out symbols.
     - minor
     - The decision for window symbol u - 16 is taken after the update at
       symbol u, so decisions come at u = 32 to 159 and symbol 143 sees
       symbols 144 to 159.
     - ``+test=workload`` and ``+test=events``, bit-exact against the model
   * - M3
     - clk enters 92 um from the root and eleven root gates load it, so
       insertion will be 300 to 400 ps rather than the 300 ps planned, at
       about 7 ps more OCV.
     - minor
     - The insertion budget is 400 ps at SS.
     - First clock-tree run
   * - M4
     - A combinational APB path from input to output has 0.35 ns with 45%
       budgets each way.
     - minor
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from flops.
     - First signoff run (port budgets) and ``+test=apb``

Review of the built design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - Failing case
     - Severity
     - Fix as built, or reason for none
     - Covered by
   * - B1
     - A stream ends with two windows pending, and a new full-rate stream
       starts right after the timeout. With dispatch a fixed time after each
       window, eleven sub-blocks fall within 160 cycles, and the 14-cycle
       deficit never recovers while the new stream runs.
     - high
     - Dispatch on the 16-cycle slot grid, one sub-block a slot, from a
       ready queue of four entries, with a stream-end timeout of at least
       32 cycles. The queue then never holds more than two entries.
     - ``+test=stream_end`` (16k+1-beat streams followed at once by a new
       stream, one-beat streams at the minimum timeout) and the queue
       assertion
   * - B2
     - An engine's previous sub-block ended in +3, +3 and the next one is a
       run of +1 at a = 56/64. The path metrics carried over favour a false
       path, which wins through the lead-in.
     - high
     - All four path metrics are taken as zero at window symbol 0.
     - ``+test=events`` (equal-metric start)
   * - B3
     - With no traffic, no dispatch comes, so a committed configuration is
       never applied and STATUS stays pending.
     - medium
     - A committed configuration is applied at once when the block is
       drained. Idle enable, timeout and clear have their own handshake,
       which never waits for traffic.
     - ``+test=apb`` and ``+test=idle`` (idle enable set with no traffic)
   * - B4
     - After a reset released in mid-block, every later ``in_start`` is
       counted as a framing error and ``out_start`` is lost, because
       framing was counted from the stream's first beat and the flag was
       not kept.
     - high
     - Each sub-block carries the ``in_start`` of its beats (the start
       mask), and framing is checked against the previous ``in_start`` of
       the stream.
     - ``+test=framing`` (framing errors, a reset released in mid-block)

Design changes from the plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - Change and the case behind it
     - Severity
     - As built
     - Covered by
   * - C1
     - Slot-grid dispatch instead of a fixed delay after the window. A fixed
       delay fails B1 and leaves the gate race of R7 to the delay's length.
     - change
     - A free-running slot counter. The head of the queue is taken at
       phase 14 and commanded at phase 0.
     - ``+test=stream_end``, ``+test=gaps``, ``+test=idle`` and the
       dispatch assertions
   * - C2
     - Decision lanes chosen by slot bit 3 instead of bit 7. With bit 7 the
       two slots of a word are sub-blocks s and s + 8. At full rate s + 8
       emits record 0 in the cycle in which the reader asks for beat 0 of s
       from the same word.
     - change
     - The two slots of a word are beats j and j + 8 of one sub-block, all
       written at least 7 cycles before either is read.
     - Word assertion in the RAM wrapper, in ``+test=workload`` and
       ``+test=gaps``
   * - C3
     - Samples copied into the decision ring from the read bus, with no
       sample delay line in the engines. The delay line cost every engine
       area (R12) for data that already passes on the bus.
     - change
     - The core beats of a pair are written into the sample banks as an
       engine fetches them.
     - ``+test=workload`` (bit-exact) and the first synthesis run (engine
       area)
   * - C4
     - Configuration store with one set per tag in the ungated clk domain,
       instead of two sets in the event stage. The dispatcher needs the tap
       of the new tag, and a drained apply (B3) can come while the event
       stage's gate is closed, so one ungated store serves both.
     - change
     - Applying a configuration writes the set of the new tag and flips the
       tag. The old set stays until the first beat of the new tag has left.
     - ``+test=config_change`` and ``+test=idle``

Findings of closure
-------------------

The first full pass (route-01, signoff-01) was taken apart class by class.
These findings changed the design or its flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - 
     - Case
     - Severity
     - Fix as built, or reason for none
     - Covered by
   * - D1
     - The ``rtl`` check compared 2,832 registers wrongly. Yosys merged
       the words of unpacked arrays into wider words and took a register
       into an array's read port, so netlist bits carried the names of
       other RTL bits or none at all. The function was right (equiv and
       gatesim passed).
     - medium
     - Arrays are mapped word by word before synthesis
       (``memory -nowiden -nordff``), and flops are named after the last
       generic optimization.
     - runs/rtl-01 (registers item passes on the synthesized netlist)
   * - D2
     - At 941 ps the routed base fails 1,227 endpoints (WNS -49.8 ps). The
       event stage's ``corr_steps`` flops sit 35 to 69 um from their 147
       to 292 loads, and their buffer trees take up to 329 ps. The same
       cause gave the 18 slew misses.
     - high
     - No RTL change. After global placement every register with 64 or
       more loads, and each buffer of its tree, is moved to the median of
       its loads.
     - runs/probe-941
   * - D3
     - Static IR drop of 6.6% under the corner banks. A bank draws about
       10 mA a rail through two M5 straps and six V5 vias, and the nearest
       bump was 42 um away.
     - high
     - Bank grids with their own M5 to M7 straps, M8 and M9 at a 5 um
       pitch, and a 27 um bump checkerboard over the whole die (floorplan
       document, Power grid and IR budget).
     - IR check on a regridded copy of route-01 (1.56% and 1.37%) and
       on route-02 (signoff-02)
   * - D4
     - The tree builder moved the eleven root clock gates from the die
       centre to their branches, and local skew reached 46.6 ps.
     - medium
     - The gates are placed at the die centre and fixed before the tree is
       built. Fixed there, the gated branches came 9 to 50 ps before the
       ungated registers (73.6 ps of local skew on route-02), so each gate
       now gets delay buffers ahead of its clock input until the medians
       meet (40.0 ps at the tree and after routing, still over 30 ps).
       The release 1.1 build reads 56.2 ps (signoff-10, signoff-11). Its
       cause: the tree builder's own latency balancing put three and four
       delay buffers ahead of the gates of engines 1, 7 and 8, leaving
       their branches 38 to 44 ps late, which delay buffers cannot mend.
       Taking each gate off those buffers before balancing gave 31.4 ps
       on the estimate at the tree stage, but 47.1 ps routed, with
       every gated branch early, since the estimate misjudges the gated
       branches' wires (route-06); that tree and the trim of cts-07 were
       taken out again. Next: balance the branches on the routed
       parasitics by Vt swaps of their clock cells. Open, in
       signoff/pending.
     - runs/cts-03, runs/cts-04, runs/signoff-03, runs/cts-06, runs/cts-07,
       runs/route-06 and
       scripts/clock_tree_report.py
   * - D5
     - Shift-mode removal from ``rst_n`` to the clk reset synchronizer
       missed by 21.8 ps, since the shift constraints timed a reset pin
       that the tester never moves in shift.
     - low
     - The tester holds both resets inactive during shift (integration
       notes, Scan), and the shift constraints hold them at 1 by case
       analysis.
     - The shift mode of signoff-02 (no removal miss)
   * - D6
     - Routed slew stays over 0.32 ns on one high-fanout net at a time
       (``corr_steps`` in route-01, engine 3 in route-02, engine 2 in
       route-03), although repair_design passes each net on the
       estimate. The engine 2 net has 99 loads on one BUFx10.
     - medium
     - A 15% slew margin after the tree and at global route (route-03) took
       out the route-02 nets but not the engine 2 net, whose far loads see
       the resistance of a 147 um chain on M2 and M3. Buffering on the
       extracted parasitics with only the changed nets routed (repair-02)
       left no pin over, but its router broke the corner-to-corner spacing
       rule against the held wires at 32 places. Routing the neighbours of
       the new wires again as ordinary nets (repair-03) moved them next to
       other held wires and raised the markers to 303 in a fifth of the
       die. Two causes were then found: the held wires reached the router
       half a width too long at each end, and the router does not judge
       corner spacing against special wiring at all. With the wires held
       flush (repair-04) slew, setup and hold (+10.0 ps at FF) pass and so
       does the DRC deck, but the router's rule check still finds 10
       markers on M2 beside nets routed again. Holding the nearby nets as
       ordinary nets with fixed wiring, so that the router judges the
       rules against them, ran out of memory in the router's first
       iteration, with 34,050 such nets and with 5,081 (repair-05). A
       probe that routed each marker's net again in a strip of the die,
       with the strip's nets held as FIXED ordinary nets, kept the
       router's memory to 2.4 to 12 GB and cleared 7 of the 8 pairs (the
       eighth when both its nets were routed), but left 2 new places
       against FIXED neighbours (repair-06). The cause was then taken
       out before routing instead (runs/estimate-01): the routed slew
       exceeded the estimate by up to 16.5% on nets of up to 31 loads near
       the limit, and by up to 52% above 63, so nets are now split above
       31 loads and slew and capacitance are repaired with a 20% margin
       after the tree and at global route; the global-route stage fails
       unless hold, slew and capacitance are met on its estimate, and the
       routed repair makes Vt swaps only and fails on any routed miss, so
       no wire is routed after the full route. Routed (route-04) with
       no slew miss and no router violation, but its repair stage
       stopped on 7 hold misses of up to 2.2 ps. A hold margin of 25 ps
       did not serve: the tree's repair made 12,980 buffers and still
       left -27.8 ps (cts-05), so the margin stays 15 ps, and the routed
       repair now mends hold misses by swapping cells on their paths one
       Vt slower and setup by swapping launch and capture flops one Vt
       faster, which repair_timing does not touch; on route-04 that
       alone gave +5.6 ps setup and +2.0 ps hold (repair-07). Global
       routing now repairs setup with buffering on a first route's
       estimate, outside incremental mode, and routes the repaired
       placement afresh. Built so from an empty build folder (cts-05,
       grt-05, route-05), the base routed with no violation, needed no
       wire after its route (199 Vt swaps) and met setup (+5.4 ps) and
       hold (+2.9 ps); its sign-off found no router-rule marker and no DRC
       error, and the routing rows were removed (signoff-10,
       release-1.1).
     - runs/repair-02, runs/signoff-04, repair-03, repair-04, repair-05,
       repair-06, signoff-07 to signoff-09 (routing rows in
       signoff/pending), estimate-01, grt-04, route-04, cts-05,
       repair-07, ``make repair-misses-negative``, route-05,
       signoff-10, release-1.1
   * - D7
     - At 941 ps, Vt swaps alone clear 1,090 of 1,140 failing endpoints
       but leave the ``corr_steps`` trees of the event stage at -34.6 ps.
       Their fan-out nets run 40 to 60 um on M2 and M3, and the far loads
       see 21 to 54 ps of wire delay.
     - high
     - Met at 941 ps in release 1.1 (at the end). A second round that splits the long fan-out nets into load
       groups, removes stacked buffers and sizes drivers took TNS from -609
       to -476 ps but left the worst path at -34.7 ps, because the trunks
       to the new buffers stay on M2 and M3. Routed on M4 to M7, the same
       round reached -30.9 ps. A third round that clocks the capture flops
       later by buffers on their leaf clock nets reached -0.1 ps, but took
       insertion to 411 ps against the 400 ps budget; its capped form
       (397 ps) estimates -5.7 ps. Clocking the launch flops of the last
       three paths one tree level earlier as well estimates +4.3 ps with
       no endpoint failing. All three rounds are now ``make`` stages on
       the repair-04 base: routed, round 2 reaches -30.1 ps and round 3
       +2.7 ps with none failing, 2,933 cells changed (2.41%). Round 1
       now also swaps the launch and capture flops of the endpoints left
       one Vt faster (repair_timing leaves the scan flops alone): on the
       repair-04 base it leaves -12.7 ps and 9 endpoints where it left
       -34.5 ps and 53 (eco-11, a probe, not routed). On the release
       1.1 base the three rounds left -31.4 ps (round 1), -27.8 ps
       (round 2, routed) and +1.9 ps with no endpoint failing (round 3,
       routed, latest clk insertion 375.4 ps on its estimate), and the
       sign-off read setup +1.9 ps and hold +4.8 ps at 941 ps with 1,543
       cells changed by the goal's formula. On the release 1.2 base,
       round 1 leaves 94 endpoints at -26.6 ps and round 2's estimate
       reads -35.0 ps, worse than round 1 (eco-15), so round 2 is not
       run there: round 3 reads round 1, delays 94 capture flops on 30
       leaf nets and clocks engine 6's ``acs.start`` one level earlier,
       and reads +2.1 ps setup and +8.2 ps hold at FF routed (eco-16).
     - runs/eco-02 to eco-06 (by hand), eco-07 to eco-09, signoff-08,
       eco-11 to eco-16, signoff-10
   * - D8
     - The ECO's rounds 2 and 3 route their changed nets with the base's
       held-net router, and its rule check then finds 77 markers beside
       those nets, most on M4 and M5 (end-of-line keep-out and spacing,
       corner and metal spacing), where round 2 routes its long nets.
     - medium
     - Fixed in release 1.1. The cause was the same as D6's (the router
       does not judge these rules against held special wiring). The DRC deck finds 10 M4.S.2
       errors beside the same nets (signoff-08, signoff-09); in the
       repair-06 probe one of the nets routed again in a strip cleared
       its 5 markers and one of those errors' places. The rounds now
       route their changed nets with OpenROAD's own detailed router on
       the round's whole database, in a session of its own
       (flow/eco_route.tcl), which judges the rules against the real
       neighbours and may move them. As a probe on round 2's database of
       release 1.0 it fitted in memory (40.1 GB at eight threads, the
       same as a full route) but stopped 29 minutes in on DRT-1231, a pin
       without access point on an untouched net, for which the script
       now routes that net again and retries (eco-10). As make stages on
       the release 1.1 base, rounds 2 and 3 routed clean with no DRT-1231
       stop (5,534 and 5,467 s, peaks 41.6 and 45.6 GB), moving 66 and 53
       neighbouring nets; the ECO's sign-off found no router-rule marker
       and no DRC error, and the rows were removed (signoff-10,
       release-1.1). On the release 1.2 base the same router stopped
       twice on DRT-1231 and left 447 violations, most against the power
       grid (eco-15). Round 3's nets are now routed in boxes of the die
       with every other wire held (flow/eco_box_route.sh): the short nets
       that block a new cell's pins are routed with them, and the
       router's rule check around each box, before and after, sends the
       nets of any new marker to another pass. Three passes left no new
       marker between two nets and seven of one net each, on two leaf
       clock nets, of the kinds that the database before the round holds
       in the same boxes (eco-16). The ECO's sign-off then found no
       router violation and no DRC error (signoff-15).
     - runs/eco-09 (routing check before the sign-off), signoff-08,
       signoff-09, repair-06, eco-10, eco-13, eco-14, signoff-10,
       eco-15, eco-16, signoff-15
   * - D9
     - A rebuild of release 1.0's inputs from an empty build folder on
       another machine of the same kind repeated placement's counts but
       not the clock tree on: other cells at global route, another
       detailed route, no routed slew miss, other ECO rounds and other
       sign-off results.
     - medium
     - No project cause: on this machine every stage from synthesis to
       global route repeats byte for byte, from an empty folder and from
       the same inputs, with the thread counts pinned. The tool's
       floating-point results follow the processor (glibc picks its math
       routines by the instructions the processor has); with those
       routines forced to the plain ones, placement repeated and the
       clock-tree stage mirrored 3 cells otherwise. The flow is made robust to it by the changes of
       D6: margins measured before routing, a judgement at global route,
       and no wire added after the full route. A release's figures are
       those of its own sign-off run.
     - runs/rebuild-01, scripts/compare_db.py
