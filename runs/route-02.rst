route-02: detailed routing of grt-02, routed repair
===================================================

Detailed routing of grt-02 (flow/drt.tcl, eight threads) took 9,396 s with
a peak of 39.3 GB, against 7,971 s and 37.2 GB for route-01. The router's
violations by pass were 36,325, 5,051, 3,321, 138, 14 and 0, so the third
pass left thirty times as many as in route-01 (111). The bank grids put
M5 to M7 straps over the banks and their halos, where signals used to
cross, which is the first suspect; it was not examined further.

::

    [INFO DRT-0199]   Number of violations = 0.
    elapsed time = 02:26:24, memory = 34106.24 (MB), peak = 39306.56 (MB)

The routed repair (flow/repair.tcl, then flow/apply_swaps.tcl) on RCX
parasitics, from build/mlsd/repair_report.txt::

    cells 126814, Vt swaps 187, cells added or changed 190, nets routed again 0
    misses on the routed parasitics: hold 0, slew or capacitance 42, not buffered
                               before      after
    slow setup worst            -25.2        5.0 ps
    slow hold worst              17.6       17.6 ps
    fast setup worst            315.6      315.6 ps
    fast hold worst               5.4        5.4 ps
    TNS setup                  -669.7        0.0 ps
    repair took 329 s
    apply_swaps: 187 cells swapped

Routed setup came out 10.1 ps worse than the global-route estimate of
grt-02 (route-01 was 13.6 ps better than its own), and 187 Vt swaps close
it with 5 ps to spare in the repair session. Three of the 190 changes were
upsizes, which repair_timing made in its last pass although it was given
only vt_swap. They are not in the swap list, so the written database has
the 187 swaps only, and the "after" figures above include the three
upsizes. Without them, the final database misses by one endpoint, from
build/mlsd/final_report.txt (filler, RCX, both corners)::

    slow  setup worst     -7.7 ps
    fast  hold  worst      5.4 ps
    TNS setup -7.7 ps

flow/repair.tcl now runs with -skip_last_gasp and -match_cell_footprint,
so that every change it makes is in the list; that version has not been
run yet. The sign-off run on this database is signoff-02.

Slew is worse than in route-01: 42 pins over 0.32 ns at SS, up to
0.349 ns, 30 of them in engine 3 and 12 in the event stage. The worst
pins are on net10988, driven by place10988 (a BUFx10 that repair_design
added at placement) with 34 loads. Whether the high-fanout step of
place-05 placed that tree was not traced. The pins were not buffered
after routing, because that needs a detailed route of the whole block.
