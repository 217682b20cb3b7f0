signoff-09: both revisions from a clean checkout, verdicts for release 1.0
==========================================================================

``make signoff`` was run as one command in a fresh clone of commit
5f2120f, with its build folder linked to the one that signoff-08 had
used. No input of any stage had changed since signoff-08 (the commits
between them touch only records, the README and signoff/pending), so
make rebuilt nothing and ran the two sign-offs with ``--record`` and the
own checks, side by side, from 04:36 to 06:04 UTC. The routing checks
took 4,166 s (base) and 4,259 s (ECO), the ECO's DRC deck 3,233 s. For
the first 7 minutes the two ``--release`` runs of release 1.0 ran beside
it; they were stopped for memory and started again after this run (see
runs/release-1.0). Small router probes of repair-06 ran beside it, held
under a memory guard; none of the sign-off's processes was stopped.

The difference from signoff-08 is the pending list: it now holds the
row ``mlsd_eco:drc:rule/M4.S.2`` for the ECO's 10 M4 spacing errors.
``--record`` wrote the same figures into runs/signoff.csv as signoff-08
did (the file did not change).

``mlsd`` (980 ps)::

    OPEN  routing      5 of 7 items passed, 4166 s
            fail rules/Corner_Spacing/M2: 7 ... [open: ...]
            fail rules/Lef58EolKeepOut/M2: 3 ... [open: ...]
    SIGNOFF OPEN mlsd (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

``mlsd_eco`` (941 ps)::

    OPEN  drc          3 of 4 items passed, 3233 s
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (174.05, 112.19) in mlsd, ... [open: ...]
    OPEN  routing      5 of 16 items passed, 4259 s
    SIGNOFF OPEN mlsd_eco (not signed off): 27 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Every other check of both configurations passed, with the figures of
signoff-08: setup +4.7 ps (base) and +2.7 ps (ECO) at SS, hold +10.0 and
+9.2 ps at FF, power on the workload 171.4 and 177.6 mW at TT, 2,733
changed cells by the goal's formula. The routing check found the same
10 (base) and 87 (ECO) router-rule markers as before, and the DRC deck
the same 10 M4 errors in the ECO's 80 sampled windows.

The own checks, with the same figures as signoff-08:

=========================== ========================= ========================= ===========
check                       ``mlsd``                  ``mlsd_eco``              limit
=========================== ========================= ========================= ===========
scan shift                  16 chains, 12,870 flops   16 chains, 12,870 flops   pass
four-state simulation       pass                      (frozen RTL, base's run)
SLVT share                  8.5%                      10.7%                     35%
region utilization          53.7 / 57.5 / 54.0%       53.7 / 57.5 / 54.1%       70% each
clk insertion, SS           382.5 ps                  395.7 ps                  400 ps
clk local skew, SS          40.0 ps (missed)          52.7 ps (missed)          under 30 ps
pclk insertion / skew, SS   96.8 / 5.7 ps             96.8 / 5.7 ps             400 / 30 ps
idle power, TT              12.7% (9.02/71.28 mW)     12.7% (9.06/71.51 mW)     15%
changed cells (ECO)         --                        2,933 (2.41%), 0 flops    5%, 6,083
root clock gates (ECO)      --                        11 unchanged              frozen
=========================== ========================= ========================= ===========

The two parts ended with::

    make base-signoff: failed: clock-tree-report
    make eco-signoff: failed: clock-tree-report

so ``make signoff`` exits 2 on the local-skew target alone, which stands
in signoff/pending (row ``clock_tree_skew``). Both sign-off verdicts are
OPEN: what fails is on the pending list, and nothing is signed off.
