eco-05: ECO round 3, useful skew at the capture flops
=====================================================

After round 2 (eco-04), 30 of the 31 failing endpoints are
``sum_correlation`` flops of the event stage fed from ``corr_steps``, and
one is a path-metric flop of engine 5. eco-03 found that the tree clocks
the ``sum_correlation`` flops 46 to 49 ps before the ``corr_steps`` flops
that launch their paths, while most of the paths that they launch have
hundreds of ps to spare. Round 3 therefore clocks the capture flops later,
by delay buffers on their leaf clock nets.

It was run by hand, from a scratch copy of the round script with the
repository's flow/route_changed.sh, on the routed round 2 of eco-04 and
its SPEF. That is the repair-02 base, not route-03. The round now lives
in eco/round3.tcl and ``make eco-round3``, which has not run yet.

The round
---------

Every flop endpoint under +3 ps at SS is grouped by the leaf clock net
that drives it. Each group gets a chain of one to three BUFx2 cells on its
own branch of the leaf, at the centre of its flops, and the chain climbs a
ladder of ten steps, 3 to 10 ps apart from the smallest delay up, until
the group reaches +3 ps at its D pins. A step is taken back, and the climb
ends, if a delayed flop would keep under 10 ps on the paths that it
launches, under 12 ps of hold at its D pin at either corner, or if its
insertion would pass the cap. A group that cannot take its first step is
tried again flop by flop. The new leaf branches are marked CLOCK, as the
tree's own nets are.

A later clock eats into the hold of the scan path into each delayed flop's
SI pin, which has only 12 to 36 ps at FF. A chain on the SI pin alone pads
that path where it falls under the target. Functional paths do not pass
it.

The trial without a cap
-----------------------

The routed trial ran without the insertion cap. It delayed 35 flops on 17
leaf nets by 17.8 to 47.3 ps at SS, with 20 clock buffers and 19 scan pads,
and changed 39 cells (none moved). The route of 75 nets and 112 released
held nets took two passes::

    route_changed: 1 violations, 1 held nets in them released for a second pass
    route_changed: routed in 1237 s, 0 violations
    splice_routes: 188 of 188 nets copied
    hold_nets: 118199 nets held as special (4530173 shapes), 188 to route, 0 released beside changed cells and 4354 kept routed beside the listed nets
    [INFO DRT-0199]   Number of violations = 1836.

The last two lines are the check pass, which kept 4,354 neighbour nets
routed and started from 1,836 violations (eolKeepOut on M2 to M4, mostly).
It was stopped after about 30 minutes, and the database of the two passes
was taken as it was. On it the wire check passed (122,471 unchanged nets
with identical wires, 188 routed again).

=========================== ============ ============ ============
figure, 941 ps              round 2      round 3,     round 3,
                            (RCX)        estimate     routed (RCX)
=========================== ============ ============ ============
setup worst, SS             -30.9 ps     +3.0 ps      -0.1 ps
TNS, SS                     -368.6 ps    0.0 ps       -0.1 ps
failing endpoints, SS       31           0            1
hold worst, FF              8.9 ps       6.9 ps       8.9 ps
delayed flops hold, FF      n/a          11.9 ps      9.5 ps
SRAM input hold worst, FF   10.9 ps      7.9 ps       10.9 ps
clk insertion, SS           382.5 ps     n/a          411.3 ps
clk local skew, SS          40.0 ps      n/a          46.2 ps
SLVT share                  10.8%        10.9%        10.9%
=========================== ============ ============ ============

The one endpoint left is ``sum_correlation[1][59]`` at -0.1 ps, still
behind ``net11911``. scripts/clock_tree_report.py on the routed trial::

    clk: 12687 register clock pins, insertion 246.7 to 411.3 ps, mean 361.4 ps
    clock_tree clk FAIL: insertion 411.3 ps (limit 400), local skew 46.2 ps (limit under 30), slow corner

The delayed flops reach up to 411 ps of insertion, 11 ps over the plan's
400 ps budget, and local skew grows from 40.0 to 46.2 ps (the skew target
was already missed on the base). The worst hold among the delayed flops is
the SI pin of ``sum_correlation[1][158]``, 12.5 ps in the estimate and
9.5 ps routed, under the 10 ps that the round aims to keep.

scripts/eco_count.py and scripts/root_gates.py on the routed trial,
against the repair-02 base::

    added 55, removed 12, resized 9, vt_swapped 2842, moved 7, pin_swapped 0
    eco_count PASS: 2918 of 121667 standard cells changed, 2.40% (limit 5%, 6083), 0 flops added
    root_gates PASS: 11 root clock gates with their drive from clk and their registers unchanged

The fix
-------

eco/round3.tcl caps a delayed flop's insertion at 397 ps (``insertion_cap``),
which keeps 3 ps of the budget for the step from estimate to extraction.
In the trial that step changed the insertion of the delayed flops by -2.1
to +1.2 ps. The
scan pads now aim at 14 ps of hold at FF instead of 12 ps, to keep 10 ps
after routing.

The probe estimated the cap with the old pad target, and the committed
script was run on the same round 2 copy. Neither was routed.

=========================== ============ ==============
estimate, 941 ps            capped,      eco/round3.tcl
                            pads 12 ps   (pads 14 ps)
=========================== ============ ==============
setup worst, SS             -5.7 ps      -5.7 ps
TNS, SS                     -15.6 ps     -15.6 ps
failing endpoints, SS       3            3
delayed flops hold, FF      12.1 ps      14.0 ps
delayed flops insertion, SS 396.1 ps     396.1 ps
clock buffers, scan pads    21, 17       21, 22
cells changed               38           43
nets to route again         72           82
=========================== ============ ==============

Both delay the same 35 flops on the same chains, by 17.8 to 32.7 ps at
SS. The three endpoints left are ``sum_correlation[1][39]`` and ``[1][19]``
behind ``corr_steps[9]`` and ``[3][59]`` behind ``corr_steps[27]``. On the
committed script's placed database, against the repair-02 base::

    added 59, removed 12, resized 9, vt_swapped 2842, moved 7, pin_swapped 0
    eco_count PASS: 2922 of 121667 standard cells changed, 2.40% (limit 5%, 6083), 0 flops added
    root_gates PASS: 11 root clock gates with their drive from clk and their registers unchanged

Not run or not checked
----------------------

- ``make eco-round3`` has not run, since its base is being rebuilt. The
  committed script ran on the probe's round 2 copy as far as its placed
  database, and no capped round was routed. Whether it stays under 400 ps
  after routing is therefore open, and so are its last 5.7 ps.
- The check pass of the router did not finish, so the routed trial may
  carry the corner-spacing errors that signoff-04 found beside re-routed
  nets. The check pass releases SIGNAL nets only, so it never rips up the
  new clock branches or the leaf nets that they split. No sign-off, DRC,
  LVS, equivalence or scan shift was run.
- Routed SI hold of a delayed flop was 9.5 ps at FF. The 14 ps target is
  not yet proved on a routed database.
- The frozen table of signoff/mlsd_eco.toml keeps the clock tree, which
  round 3 changes on purpose, so it must drop that entry before round 3
  joins ``ECO_ROUNDS``. The root clock gates are then held by
  ``make eco-root-gates``.
