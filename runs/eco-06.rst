eco-06: ECO round 3 with earlier launch flops, estimate
======================================================

The capped round 3 of eco-05 stopped at -5.7 ps on three endpoints:
``sum_correlation[1][39]`` and ``[1][19]`` behind ``corr_steps[9]``, and
``sum_correlation[3][59]`` behind ``corr_steps[27]``. Their capture flops
could not be clocked any later without passing the 397 ps insertion cap,
and the launch flops sat one leaf stage (about 28 ps) behind them. So the
round now also clocks the launch flops earlier.

It was run on a scratch copy of eco-04's routed round 2 and its SPEF (the
repair-02 base, as in eco-05), as far as the placed database and the
round's own estimate. Nothing was routed. The round is in eco/round3.tcl.

The change
----------

After the capture-side delays, every flop that launches a path still
under ``setup_goal`` (3 ps) is taken off its leaf clock net and put on the
input net of its leaf buffer, which takes one buffer stage off its clock:
26 to 30 ps at SS and 14 to 16 ps at FF. A move is taken back if the flop
keeps under ``launch_margin`` (10 ps) at its D pin, if a functional path
it launches keeps under ``hold_margin`` (12 ps) at either corner (SRAM
inputs included), or if any register passes the insertion cap. A new
short branch from the parent net was tried first and gained only 2 to
8 ps. The scan pads of eco-05 now also cover the registers whose clock
comes later on the loaded parent net and the scan flops after each moved
flop. Where an endpoint is still short, cells on its path are swapped to
SLVT, slowest stage first, and a swap that gains under 0.5 ps or leaves a
path through the cell under 12 ps of hold is taken back.

From the round's report::

    pass 1 u_event.corr_steps[9]$_DFF_P_ from clknet_leaf_31_event_clk to clknet_4_7__leaf_event_clk: clock -29.2 ps at SS and -15.5 ps at FF, setup D 491.8 to 470.1 ps, launched -5.6 to 19.7 ps, launched hold 93.9 ps over its margin at u_event.sum_correlation[1][20]$_DFF_P_/D fast
    launch flops clocked one level up 18 of 18 tried, registers clocked later 60, Vt swaps 2
    eco_count PASS: 2938 of 121667 standard cells changed, 2.41% (limit 5%, 6083), 0 flops added
    root_gates PASS: 11 root clock gates with their drive from clk and their registers unchanged

Eighteen flops moved, all onto ``clknet_4_7__leaf_event_clk`` (17
``corr_steps`` bits and ``energy_tap[3]``).

=============================== ============ ============
estimate, 941 ps                eco-05       eco-06
                                (capped)
=============================== ============ ============
setup worst, SS                 -5.7 ps      +4.3 ps
TNS, SS                         -15.6 ps     0.0 ps
failing endpoints, SS           3            0
delayed flops hold, FF          14.0 ps      14.0 ps
moved flops hold, FF            --           15.9 ps
later registers hold, FF        --           15.2 ps
clk insertion, latest, SS       396.1 ps     396.1 ps
local skew, worst               40.0 ps      52.5 ps
cells changed, all rounds       2,922        2,938
clock buffers, scan pads, swaps 21, 22, 0    21, 36, 2
nets to route again             82           121
SLVT share                      10.9%        10.9%
=============================== ============ ============

The worst setup endpoint is now ``gen_engine[5]`` path metric 33, which
the round does not touch. The three former endpoints reach +11.5, +12.3
and +7.7 ps. After the moves their data paths are set by the SDFHx1
launch flop (74 ps clock to QN), the wire that round 2 left on
``net11911`` (21.6 ps) and an OR4x2 (54 ps); ``sum_correlation[3][59]``
still carries four LVT cells (about 145 ps) as reserve.

Not run or not checked
----------------------

- No route or extraction. The hold figures are estimates, and eco-05
  found scan hold 3 ps lower after routing than estimated.
- The parent net ``clknet_4_7__leaf_event_clk`` feeds eight leaves and is
  routed again by the round, which moves the clock of all eight by a few
  ps once routed.
- Local skew grows from 40.0 to 52.5 ps. That is the useful skew that the
  round makes, and the plan's target of under 30 ps is missed further.
- scripts/eco_count.py compares cell type, place, orientation and pin
  swaps. It does not count a flop whose clock pin moved to another net,
  so the 18 moved flops are not in its 2,938 (2,956 with them, 2.43%).
  It must count net changes before the round joins ``ECO_ROUNDS``.
- A fresh session that read the written database gave nets with no wire
  in its estimate, on both the eco-05 and this round's output, so the
  figures above are the round session's own. The cause was not found.
- No sign-off, equivalence, scan shift, DRC or LVS.
