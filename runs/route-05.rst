route-05: detailed route and routed repair of the empty-folder build
====================================================================

The stages after grt-05 in the release 1.1 build folder, which was empty
at 2026-12-26 19:55 UTC: ``make route`` at commit 44618cf ran the
detailed route of grt-05's database (flow/drt.tcl, eight threads), and
``make signoff`` at commit 2d8290e then ran the routed repair, the final
database and the GDS before it went on to the ECO rounds.

Detailed route: 10,099 s, peak 39.2 GB (the router's own figure), with
violations after each iteration 37,060, 5,113, 3,658, 117 and 0.

Routed repair (flow/repair.tcl with flow/vt_swaps.tcl; extraction 74 s,
repair 231 s, swaps made on the routed database in 6 s), from
build/mlsd/repair_report.txt::

    cells 130709, Vt swaps 199 (8 flops for setup, 2 cells for hold); no hold, slew or capacitance miss on the routed parasitics
    hold, slew or capacitance misses before the swaps: 0
                               before      after
    slow setup worst            -21.1        5.4 ps
    slow hold worst              27.8       27.8 ps
    fast setup worst            319.4      319.4 ps
    fast hold worst               0.9        2.9 ps
    TNS setup                  -176.7        0.0 ps

The routed parasitics read setup as the fresh global route did (-21.1
against -20.9 ps). repair_timing's swaps to faster Vt did not reach the
u_event.sum_correlation endpoints; the eight flop swaps did: five
corr_steps launch flops and three sum_correlation capture flops, LVT to
SLVT, each endpoint gaining 5 to 11 ps, with hold around each swapped
flop at 15.5 ps or more. No routed hold, slew or capacitance miss was
left before the swaps; the hold step moved two launch flops to RVT to
lift the two endpoints under its 2 ps target (0.9 and 1.7 ps to 8.6 and
9.0 ps).

The final stage (259 s, build/mlsd/final_report.txt) reads the same:
setup +5.4 ps at SS, hold +2.9 ps at FF, TNS 0. No wire was added or
moved after the detailed route. The unit picture of this database
(flow/unit_picture.py) is runs/route-05-units.png. The sign-off of this
base, and the ECO rounds on it, follow in the same build folder.
