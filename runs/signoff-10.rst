signoff-10: both revisions from an empty build folder (release 1.1 build)
==========================================================================

``make signoff`` (with ``--record``) built both revisions from an empty
build folder and signed them off. The chain is longer than a session,
so it ran as several make commands in one fresh clone and one build
folder, each stage carried to the next command by its content stamp and
redone only where its inputs changed. The folder held no entry at the
start, 2026-12-26 19:55:21 UTC; its host was a machine of the project's
kind (Intel Xeon at 2.00 GHz, 15 cores, 48 GB).

========================= ========= =====================================================
stages                    commit    session and command
========================= ========= =====================================================
synthesis to scan         55e4200   2026-12-26, ``make signoff``, stopped in the tree
                                    stage after cts-05
clock tree                689d396   2026-12-26, ``make route`` (hold margin back to 15 ps)
global and detailed route 44618cf   2026-12-26, ``make route`` (grt-05; detailed route
                                    10,099 s)
routed repair, final      2d8290e   2026-12-26/27, ``make signoff`` (route-05), stopped
database, GDS, ECO round            at the session's end during ECO round 2
1
ECO rounds 2 and 3,       1c9db97   2026-12-27, ``make signoff`` (eco-13, eco-14), then
ECO database and GDS,               both sign-offs side by side from 04:52 to 05:47 UTC,
both sign-offs, own                 six cores each
checks
========================= ========= =====================================================

The commits between 2d8290e and 1c9db97 change only run records, the
README and a picture, so no stage's stamp changed between the last two
commands. Nothing else large ran beside the ECO routes or the sign-offs.

Verdicts
--------

Both runs read SIGNOFF FAIL, and for one reason only: every layout row
of signoff/pending had nothing under it, and ``signoff`` asks for such a
row to be removed. Every check of the design passed::

    mlsd       FAIL  routing      6 of 8 items passed, 3257 s
                 fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row ...: remove the row
                 fail pending/rules/Lef58EolKeepOut/M2: nothing fails under the pending row ...: remove the row
               PASS  drc          3 of 3 items passed, 2910 s
               SIGNOFF FAIL mlsd (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

    mlsd_eco   FAIL  routing      6 of 17 items passed, 3238 s   (11 rows with nothing under them)
               FAIL  drc          3 of 4 items passed, 3093 s    (the M4.S.2 row, nothing under it)
               SIGNOFF FAIL mlsd_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The routing check of each revision found 0 rule violations, 0 shorts and
0 opens (126,767 and 126,801 signal nets), and the DRC deck none in its
sampled windows. The rows were removed at commit cb721eb; the release
bars were then run on the same databases (runs/release-1.1).

Figures
-------

From build/signoff/NAME/report.json; ``--record`` wrote them to
runs/signoff.csv.

=============================== ======================== ========================
figure                          ``mlsd`` (980 ps)        ``mlsd_eco`` (941 ps)
=============================== ======================== ========================
setup, SS / TT / FF             +5.4 / +238.6 / +324.0   +1.9 / +227.1 / +301.6 ps
hold, FF / TT / SS              +2.9 / +14.2 / +27.8     +4.8 / +16.7 / +27.5 ps
slew, worst at SS               0.2885 ns                0.2885 ns
IR drop, VDD / VSS              1.52 / 1.37%             1.58 / 1.41%
power on the workload, TT       171.8 mW (banks 100.0)   177.9 mW (banks 103.1)
placed cells                    125,736                  125,770
wire length                     718,996 um               719,133 um
changed cells, goal's formula   --                       1,543 (39 added, 5 removed,
                                                         1,496 resized or Vt, 3 moved)
frozen against the base         --                       logic, ports, pins, outline
                                                         unchanged
=============================== ======================== ========================

Own checks (``make signoff``'s own part, build/own_checks and
build/mlsd_eco/own_checks):

=========================== ========================= ========================= ===========
check                       ``mlsd``                  ``mlsd_eco``              limit
=========================== ========================= ========================= ===========
scan shift                  16 chains, 12,870 flops   16 chains, 12,870 flops   pass
SLVT share                  8.7%                      9.9%                      35%
region utilization          55.1 / 58.6 / 54.6%       55.1 / 58.6 / 54.7%       70% each
four-state simulation       pass                      (frozen RTL, base's run)
idle power, TT              12.5% (8.95/71.69 mW)     12.5% (8.98/71.81 mW)     15%
changed cells (ECO)         --                        1,621 (1.29%), 0 flops    5%, 6,286
root clock gates (ECO)      --                        11 unchanged              frozen
clk insertion, SS           374.7 ps                  374.7 ps                  400 ps
clk local skew, SS          56.2 ps (missed)          56.1 ps (missed)          under 30 ps
pclk insertion / skew, SS   90.5 / 6.9 ps             90.5 / 6.9 ps             400 / 30 ps
=========================== ========================= ========================= ===========

scripts/eco_count.py counts 39 added, 5 removed, 3 resized, 1,493 Vt
swapped and 3 moved cells, and 97 reconnected; the sign-off's formula
(added, removed, resized or Vt, moved) gives 1,543. The idle-power
checks took 1,576 and 1,552 s, most of it compiling the netlists.

The two parts ended with::

    make base-signoff: failed: signoff clock-tree-report
    make eco-signoff: failed: signoff clock-tree-report

at 06:27 UTC. The local skew is missed in both, so ``make signoff``
exits with an error on the clock-tree report besides the sign-off; it stands in signoff/pending
(row ``clock_tree_skew``). Its worst pair is now between the record
registers of engines 0 and 1, 447 flop-to-flop setup paths of 23,451
have 30 ps or more, and it is 16.2 ps worse than release 1.0's tree
(40.0 ps, route-03). The cause of the rise has not been read.
