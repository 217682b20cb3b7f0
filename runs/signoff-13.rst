signoff-13: route-08's first strip route judged by signoff
==========================================================

``make -o build/mlsd/synth.v base-signoff SIGNOFF_CORES=9`` on the final
database and GDS of route-08's first form (commit 604e86d: one clock pin
moved, its two nets routed in a strip, no marker check), in the release
1.2 clone, from 03:54 to about 04:46 UTC. ``signoff/pending`` still held
the row for signoff-12's clock-pin slew miss. The own checks after it
were stopped during the scan shift run, once the verdict below was read;
the four-state run had passed.

Verdict::

    FAIL  clocks       16 of 17 items passed, 1859 s
            fail pending/slew/*/TT: nothing fails under the pending row mlsd:clocks:slew/*/TT: remove the row
    FAIL  routing      5 of 6 items passed, 3050 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_37_gen_engine[0].engine_clk
            and gen_engine[0].u_engine._02636_ at 167.535 35.026 um
    SIGNOFF FAIL mlsd (not signed off): 26 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

What it decided:

- The clock-pin slew miss of signoff-12 is gone: the clocks group's
  other 16 items pass, and its pending row was removed (commit ddc72e9).
- The strip router left one corner-spacing marker on M3 between the
  moved pin's new leaf net and a held neighbour, as runs/repair-06 had
  seen on one of its strips. The router's own check (``drt::check_drc``)
  in a box around the two routed nets, on this database and on
  route-07's, finds 97 markers before and 98 after, and the one new
  marker is this one (the check counts markers that the sign-off does
  not list, so only the difference is read). The clock-pin stage now
  runs that comparison after each strip route and routes the marker's
  other net again with the changed nets (commit 66da1a1).

Every other check passed, among them slack (setup +5.2 ps at SS, hold
+8.8 ps at FF), electrical, LVS, the DRC deck, IR drop and the RTL
comparison. The figures went to runs/signoff.csv in the clone by
``--record`` and were not committed, since the database was replaced.
