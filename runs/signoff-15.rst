signoff-15: the release 1.2 ECO revision signed off
===================================================

``make -o build/mlsd/final.odb eco-signoff`` in a clone of commit
98fdea5, from 17:58 to 19:00 UTC on 2026-12-28: the ECO's final
database and GDS from round 3 of eco-16 (eco/final.tcl 10 s, GDS
stream after it), then ``signoff run signoff/mlsd_eco.toml -j 6
--record`` and the own checks. The base's database is signoff-14's.
Nothing else ran beside it but the base's ``--release`` run
(runs/release-1.2) until 18:11.

Verdict::

    PASS  slack        42 of 42 items passed, 789 s
    PASS  lvs          7 of 7 items passed, 869 s
    PASS  clocks       16 of 16 items passed, 1324 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  routing      6 of 6 items passed, 2183 s
    PASS  goals        4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlsd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every group passed, among them the frozen check against the base, slack
(setup +2.1 ps at SS, hold +8.2 ps at FF), electrical (worst slew
0.263 ns at FF), IR drop (1.54% VDD, 1.41% VSS), the DRC deck with no
error and routing with no router violation: the seven markers of one
net each that the box route left on two leaf clock nets (eco-16) are not
counted by the sign-off's routing check. Power on the workload 178.4 mW
(banks 103.1 mW), wire 727,785 um, latency 219 cycles, and 2,252 cells
changed by the goal's formula (runs/signoff.csv, written by
``--record``).

Own checks on the ECO's final database:

- eco_count PASS: 2,263 of 124,647 standard cells changed, 1.82% (limit
  5%, 6,232), 0 flops added.
- root_gates PASS: the 11 root clock gates, their drive from clk and
  their registers as the base's.
- Scan shift PASS: 16 chains, 12,870 scan flops, 1,754 shift cycles.
- SLVT share PASS: 14,005 of 124,796 standard cells, 11.2%.
- Region utilization PASS: west 55.5%, middle 59.1%, east 53.7%.
- Idle power PASS: 9.128 mW, 12.6% of sustained 72.351 mW.
- Clock tree FAIL: insertion 380.4 ps (limit 400), local skew 60.1 ps on
  clk against under 30 ps, worst from engine 6's ``acs.start`` to its
  ``acs.survivor[44]``, 166 of 23,596 flop-to-flop paths at 30 ps or
  more. Round 3 clocks ``acs.start`` one tree level earlier and delays
  the failing capture flops on purpose, so the ECO raises the base's
  35.2 ps. The pending row clock_tree_skew records both figures.

``make eco-signoff`` therefore ended with "failed: clock-tree-report",
the one miss that signoff/pending lists.
