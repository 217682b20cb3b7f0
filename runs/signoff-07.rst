signoff-07: sign-off of the buffered repair, from a clean checkout
==================================================================

``make signoff`` was run as one command in a fresh clone of commit
19c5842, with its build folder linked to the one that signoff-06 left.
Nothing upstream had changed, so make ran only the two sign-offs with
``--record`` and the own checks, side by side, in 83 minutes. The
databases are those of repair-04 and its ECO round 1.

For ``mlsd``::

    PASS  electrical   13 of 13 items passed, 1572 s
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed, 2150 s
            drop/VDD 1.6229 % (at most 3), 11.4 mV
            drop/VSS 1.3687 % (at most 3), 9.58 mV
    PASS  drc          3 of 3 items passed, 3274 s
    ERROR routing      5 of 6 items passed, 3322 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 50 STEP 3042 ;; see .../routing/tile21-1.log
    SIGNOFF FAIL mlsd (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The kernel killed the routing check's process for one tile (12.4 GB) for
memory at 21:25 (``Out of memory: Killed process 9165 (openroad.bin)``). A
probe that ran ``drt::check_drc`` over the rows of the routed nets had
been started beside the sign-offs a few minutes before and took the
machine's last memory, so this verdict is an error of the run, not a
judgement of the layout. The same database's routing check completed in
signoff-06 with the 10 markers that the pending rows now name, and the
ECO revision's check (same wires) completed here with the same 10, so the
base would read OPEN. The base's routing check was then run again alone,
in the same clone (``signoff run signoff/mlsd.toml --only routing -j 8``,
its own output folder), and found the same 10 markers under the pending
rows::

    OPEN  routing      5 of 7 items passed, 1740 s
    SIGNOFF PARTIAL mlsd (not signed off): 0 passed; open: routing; not run: ...

Slew passes at every corner (worst 0.3087 ns at SS, on
``u_sample_buffer.read_bank[1][0]``), setup is +4.7 ps at SS and hold
+10.0 ps at FF (+2.1 ps before the repair's hold buffers). Power on the
workload is 171.4 mW at TT.

For ``mlsd_eco``::

    OPEN  slack        38 of 39 items passed, 1435 s
            fail setup/func/SS: -0.034497 ns (at least 0), u_event.corr_steps[11]$_DFF_P_/QN to u_event.sum_correlation[1][19]$_DFF_P_/D; 53 of 26849 endpoints miss, by 0.6254 ns in all
    OPEN  routing      5 of 7 items passed, 3886 s
    SIGNOFF OPEN mlsd_eco (not signed off): 27 passed; open: routing, slack; not applicable: antenna, rebuilt, levels, faults, record

The own checks of both revisions:

=========================== ========================= ========================= ===========
check                       ``mlsd``                  ``mlsd_eco``              limit
=========================== ========================= ========================= ===========
scan shift                  16 chains, 12,870 flops   16 chains, 12,870 flops   pass
four-state simulation       pass                      (frozen RTL, base's run)
SLVT share                  8.5%                      10.6%                     35%
region utilization          53.7 / 57.5 / 54.0%       same placement            70% each
clk insertion, SS           382.5 ps                  same tree                 400 ps
clk local skew, SS          40.0 ps (missed)          same tree (missed)        under 30 ps
idle power, TT              12.7% (9.02/71.28 mW)     12.7% (9.06/71.45 mW)     15%
changed cells (ECO)         --                        2,629 (2.16%), 0 flops    5%, 6,083
=========================== ========================= ========================= ===========

Both parts ended with ``failed: clock-tree-report`` (the skew target),
and the base part also with the sign-off's FAIL. The views of views-01
were built from the route-03 databases and were not built again for
these.
