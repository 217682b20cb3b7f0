views-04: hand-off views of release 1.2
=======================================

``make -o build/mlsd/final.odb -o build/mlsd/final.gds views`` in the
clone of commit 2d590e6's tree (before that commit was made; the files
it reads did not change), from 19:00 to 19:09 UTC on 2026-12-28, after
signoff-15 had ended; it built nothing else, since every stage's stamp
was unchanged, and exited with status 0 in 503 s. The views are of the
databases that signoff-14 (base, route-08) and signoff-15 (ECO, round 3
of eco-16) signed off. Every view file was written and is not empty::

    build/mlsd/views:      mlsd.gds mlsd.lef mlsd.v mlsd_SS.lib mlsd_TT.lib mlsd_FF.lib
                           mlsd_all_corners.spef mlsd_func.sdc mlsd_shift.sdc (and mlsd_model.sdc)
    build/mlsd_eco/views:  the same set, named mlsd_eco

scripts/view_figures.py, the recipe's last step, passed both (116
outputs, every functional input with its setup and hold arcs,
clock-to-output falling from SS to TT to FF)::

    mlsd                                        SS              TT              FF
    clk insertion, min to max               199 to 362      155 to 280      130 to 238
    clk to out_*, 4 fF load                 414 to 504      311 to 370      254 to 294
    pclk to APB outputs, 10 fF load         195 to 250      142 to 179      112 to 137
    in_* setup                            -145 to -108    -129 to -111    -121 to -109
    in_* hold                               142 to 171      131 to 148      124 to 142
    view_figures PASS: 116 outputs, 0 faults

    mlsd_eco                                    SS              TT              FF
    clk insertion, min to max               199 to 375      155 to 282      130 to 238
    clk to out_*, 4 fF load                 414 to 505      312 to 370      254 to 294
    pclk to APB outputs, 10 fF load         195 to 250      142 to 179      112 to 137
    in_* setup                            -145 to -108    -129 to -111    -121 to -109
    in_* hold                               142 to 171      131 to 148      124 to 142
    view_figures PASS: 116 outputs, 0 faults

``make view-figures-negative`` was run on the new views and failed on a
missing hold arc and on the corners in the wrong order, as it must.

Against release 1.1's views (views-03), the latest clock-to-output at
SS is 12 ps later (504 ps, from 492), the APB outputs up to 24 ps later
(250 ps, from 226), the inputs' setup times 17 to 26 ps higher and
their hold times 16 to 27 ps lower at SS. An integrator who timed a chip to release 1.1's views
must read these again.

Liberty view against netlist and parasitics
-------------------------------------------

``make view-ports`` from the same clone, 19:09 to 19:15 UTC, exit
status 0 (319 s). Worst slack of each in_* and out_* bit, Liberty view
against netlist with SPEF under the same port constraints (model less
netlist, positive where the view is optimistic)::

    mlsd   ports      check   worst, model  worst, netlist   model - netlist, min to max (mean)
    SS     in_* (66)  setup         1087.9          1087.9                     0.0 to 0.0 (0.0)
    SS     in_* (66)  hold          -170.8          -170.8                     0.0 to 0.0 (0.0)
    SS     out_* (82) setup          474.9           474.5                     0.2 to 0.5 (0.4)
    SS     out_* (82) hold           413.5           397.9                  14.9 to 17.3 (16.0)
    FF     in_* (66)  setup         1088.9          1088.9                     0.0 to 0.0 (0.0)
    FF     in_* (66)  hold          -141.9          -141.9                     0.0 to 0.0 (0.0)
    FF     out_* (82) setup          685.7           685.3                     0.2 to 0.5 (0.3)
    FF     out_* (82) hold           252.9           245.0                     7.4 to 8.7 (8.1)

    mlsd_eco (941 ps): the same differences to 0.1 ps (out_* hold 14.9 to
    17.3 ps at SS, 7.5 to 8.7 ps at FF)

As in release 1.1, the inputs' arcs reproduce the netlist exactly and the
outputs' setup within 0.5 ps, and the outputs' hold is optimistic by 15
to 17 ps at SS and 7 to 9 ps at FF, since each out_* pin has a single
clock-to-output arc. The integration notes give the margin a chip keeps.
