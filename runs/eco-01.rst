eco-01: ECO round 1 (Vt swaps) on route-01 at 941 ps
=====================================================

A trial of the ECO's first round on a copy of the route-01 database, to
develop eco/round1.tcl, flow/apply_swaps.tcl and scripts/eco_count.py
before the rebuilt base exists. It is not a round of the ECO revision,
which starts from the final base database.

The round times the func constraints at 941 ps (constraints/mlsd_eco_func.sdc,
29.4 ps setup uncertainty kept) on the base's SPEF at SS and FF, swaps Vt
only (``repair_timing -sequence vt_swap -skip_pin_swap``), undoes any swap
of a flop that drives an SRAM input if that bank's FF hold goes negative,
and stops over 35% SLVT. The swaps are then made on a copy of the database
in a session with no router, so every wire stays (the count of nets with
wires is unchanged).

=============================== ============= =============
figure                          before        after
=============================== ============= =============
setup WNS, SS                   -49.8 ps      -37.5 ps
TNS, SS                         -14,566 ps    -544 ps
failing endpoints, SS           1,227         79
hold worst, FF                  2.5 ps        2.5 ps
SRAM input hold worst, FF       14.7 ps       14.7 ps
Vt swaps                        --            1,978 (none on flops)
SLVT share                      10.2%         11.8%
=============================== ============= =============

scripts/eco_count.py counts 1,978 of 120,656 standard cells changed (1.64%
against the limit of 6,032) and no flop added. Its negative test, the base
with every LVT cell swapped to SLVT and one flop added, fails as it must::

    eco_count FAIL: 105104 instances changed, over the limit of 6032
    eco_count FAIL: 1 flops added

The worst paths left are the ``corr_steps`` trees of the event stage (from
-37.5 ps), which the base now places differently (place-05), and the ACS
survivors of engine 6 (about -11 ps). Vt swaps cannot shorten the trees, so
a second round needs sizing and buffering, and with them legalisation and
routing of the changed nets. That routing is the open question: a detailed
route of the whole routed block did not fit in memory (repair-01).
