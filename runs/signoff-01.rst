signoff-01: first full sign-off run on the routed design
========================================================

``signoff run signoff/mlsd.toml`` on route-01 (final.odb and final.gds), both
modes at SS, TT and FF, every check. It took 2,402 s on ten cores. Verdict
before the pending list existed::

    SIGNOFF FAIL mlsd (not signed off): 24 passed; failed: rtl, ir, slack, electrical, record

Checks that passed include bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, parasitics,
corners, clocks, drc, lvs, sdc, constrained, exceptions and goals. antenna
is not applicable on this kit. The misses, each now a row of
signoff/pending::

    fail setup/func/SS: -0.010774 ns, 31 of 27031 endpoints miss, by 0.134 ns in all
    fail removal/shift/TT: -0.021804 ns, rst_n to u_clk_reset_sync.stage2$_DFF_PN0_/RESETN
    fail slew/func/SS: 18 pins over; worst u_event._44080_/B 0.3417 ns (at most 0.32)
    fail registers: 2832 of 12969 registers' next states differ from the RTL
    fail drop/VDD: 6.6347 % (at most 3), 46.4 mV at u_sample_buffer.gen_bank[0].u_ram.u_macro
    fail drop/VSS: 6.6837 % (at most 3), 46.8 mV at u_sample_buffer.gen_bank[4].u_ram.u_macro
    error run: runs/signoff.csv has no row for mlsd

Main figures: power 171.7 mW on the sustained window (standard cells and the
macros' Liberty power), clock latency 303 ps at SS, clock skew 59 ps, port
skew 29.6 ps, clock slew 50.2 ps, wire length 696,680 um, die 37,896 um2.

Causes and next steps. Setup, removal and slew have had no repair on the
routed database: a scripted repair stage on route-01 comes next. The IR
drop sits under the corner sample banks, which are fed from one side; the
bump rows are over the bank centres and the bank's M4 supply bars reach the
grid only through M5 straps, so the bump placement and the strap density
over the banks are the first things to change. The rtl miss is not yet
explained: equiv and gatesim pass, and rtl/points.txt lists 23 registers
that differ (u_event.res_r[1]) and 2,809 that it could not match by name.

A second full run with ``--record`` on the same database, with the pending
list in place, wrote runs/signoff.csv and ended::

    SIGNOFF OPEN mlsd (not signed off): 24 passed; open: rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
