signoff-05: sign-off of route-03 with the new repair stage, from a clean checkout
=================================================================================

``make signoff`` was run as one command in a fresh clone of commit
53b7e81, with its build folder linked to the one that holds route-03.
The routed repair stage of this commit, with buffering off, reran on
route-03 (extraction 92 s, repair 296 s, nothing to route, 140 Vt swaps)
and its final database came out byte for byte the file that signoff-03
judged. Make then reran ECO round 1 on it and ran both sign-offs with
``--record`` and the own checks, side by side.

For ``mlsd``::

    OPEN  electrical   7 of 13 items passed, 1252 s
            fail slew/func/SS: 11 pins over; worst gen_engine[2].u_engine._09832_/A2 0.3246 ns (at most 0.32)
            fail slew/func/FF: 25 pins over; worst gen_engine[2].u_engine._09832_/A2 0.3379 ns (at most 0.32)
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed, 1921 s
            drop/VDD 1.6226 % (at most 3), 11.4 mV
            drop/VSS 1.3687 % (at most 3), 9.58 mV
    PASS  drc          3 of 3 items passed, 2432 s
    PASS  routing      6 of 6 items passed, 2998 s
    SIGNOFF OPEN mlsd (not signed off): 27 passed; open: electrical

The verdict and figures equal signoff-03's, as they must for the same
database: setup +4.7 ps at SS, hold +2.1 ps at FF, 171.3 mW at TT. The
slew row in signoff/pending now lists three attempts (repair-02 and
signoff-04 for the third).

For ``mlsd_eco``, round 1 came out byte for byte eco-02's database (2,840
swaps, -34.6 ps at 941 ps, 50 endpoints)::

    OPEN  slack        38 of 39 items passed, 1241 s
            fail setup/func/SS: -0.034563 ns (at least 0), u_event.corr_steps[11]$_DFF_P_/QN to u_event.sum_correlation[1][19]$_DFF_P_/D; 50 of 26849 endpoints miss
    OPEN  electrical   7 of 13 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 2414 s
    SIGNOFF OPEN mlsd_eco (not signed off): 27 passed; open: slack, electrical

Both misses are on the pending list now, so the ECO revision reads OPEN
where eco-02 read FAIL.

The own checks of both revisions:

=========================== ========================= ========================= ===========
check                       ``mlsd``                  ``mlsd_eco``              limit
=========================== ========================= ========================= ===========
scan shift                  16 chains, 12,870 flops   16 chains                 pass
four-state simulation       pass                      (frozen RTL, base's run)
SLVT share                  8.5%                      10.8%                     35%
region utilization          53.7 / 57.5 / 54.0%       same placement            70% each
clk insertion, SS           382.5 ps                  same tree                 400 ps
clk local skew, SS          40.0 ps (missed)          same tree (missed)        under 30 ps
idle power, TT              12.7% (9.02/71.27 mW)     12.7% (9.07/71.45 mW)     15%
changed cells (ECO)         --                        2,840 (2.34%), 0 flops    5%, 6,077
=========================== ========================= ========================= ===========

The base part ended with ``make base-signoff: failed: clock-tree-report``,
the skew target, and nothing else, and so did the ECO part (``make
eco-signoff: failed: clock-tree-report``). Since both final databases are the
files of signoff-03 and eco-02, the views of views-01 stand for them and
were not built again.
