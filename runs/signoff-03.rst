signoff-03: sign-off of route-03, from a clean checkout
=======================================================

``make signoff`` was run as one command in a fresh clone of commit
b1a1766, with its build folder linked to the one that holds route-03.
Make compared the content of every stage's inputs and found synthesis to
detailed routing unchanged, so it reran only the routed repair (its stamp
had just changed to content; the database came out identical, so the
final stage was not redone) and the GDS. It then ran
``signoff run signoff/mlsd.toml -j 6 --record`` and the own checks on the
base beside the ECO revision's rounds and sign-off (eco-02). The run
started from a built database, not from an empty folder.

The lines that decided something::

    PASS  slack        39 of 39 items passed, 1141 s
    OPEN  electrical   7 of 13 items passed, 1136 s
            fail slew/func/SS: 11 pins over; worst gen_engine[2].u_engine._09832_/A2 0.3246 ns (at most 0.32)
            fail slew/func/FF: 25 pins over; worst gen_engine[2].u_engine._09832_/A2 0.3379 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 2006 s
            drop/VDD pass 1.6226 % (at most 3), 11.4 mV
            drop/VSS pass 1.3687 % (at most 3), 9.58 mV
    PASS  rtl          7 of 7 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 2444 s
    PASS  routing      6 of 6 items passed, 2835 s
    SIGNOFF OPEN mlsd (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup now passes at every corner (+4.7 ps at SS on
``corr_steps[11]`` to ``sum_correlation[1][19]``), because the routed
repair keeps to swaps that the database takes without new wires. Hold is
+2.1 ps at FF, on a scan path between engines. Slew is the only open
check: one net of engine 2 (route-03). Power is 171.3 mW at TT, of
which 100.0 mW is in the banks.

The project's own checks on route-03:

=========================== ================================ ==========
check                       figure                           limit
=========================== ================================ ==========
scan shift                  16 chains, 12,870 flops pass
four-state simulation       pass
SLVT share                  8.5% (10,328 of 121,551)         35%
region utilization          53.7 / 57.5 / 54.0%              70% each
clk insertion, SS           382.5 ps                         400 ps
clk local skew, SS          40.0 ps (missed)                 under 30 ps
pclk insertion and skew     97.0 ps, 5.6 ps
idle power, TT              12.7% (9.02 of 71.27 mW)         15%
=========================== ================================ ==========

The balanced gates hold after routing: the worst pair is the one that the
tree's estimate named (``u_decision_buffer.hold_levels[4][7]`` to
``gen_engine[2].u_engine.rec_levels[3]``), and 104 flop pairs have 30 ps
or more against 1,394 in cts-03. That is the third attempt at the skew
target (stock tree 46.6 ps, fixed gates 73.6 ps, balanced gates 40.0 ps,
all routed), and the target stays in signoff/pending. The base part of
the run ended with ``make base-signoff: failed: clock-tree-report``, the
skew target, and nothing else.

======================= =========== ===========
figure                  signoff-02  signoff-03
======================= =========== ===========
setup SS                -7.7 ps     +4.7 ps
hold FF                 +5.4 ps     +2.1 ps
slew pins over, SS/FF   18 / 41     11 / 25
IR drop VDD / VSS       1.62/1.37%  1.62/1.37%
local skew              73.6 ps     40.0 ps
checks passed           25          27
verdict                 FAIL        OPEN
======================= =========== ===========
