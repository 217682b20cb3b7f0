views-02: hand-off views of repair-04 and ECO round 3
=====================================================

The views of both revisions, built again for the new databases: the
base's final database of repair-04 and the ECO's final database after
round 3 (eco-09). The commands are those of ``make views`` at commit
91038e5 (base) and 8f0a9ec (ECO), printed by ``make -n`` and run line by
line, because ``make eco-final`` was running in the same build folder at
the time (the base's) or had just finished (the ECO's). After
signoff-08, ``make views`` was run as one command in the signoff-08
clone (commit 8f0a9ec, 04:00 to 04:10 UTC) and wrote both sets again,
with the same figures below and exit status 0. Each Liberty corner was written in an
OpenROAD session of its own, from the func constraints without their
``set_driving_cell``. Every view file was written and is not empty::

    build/mlsd/views:      mlsd.gds mlsd.lef mlsd.v mlsd_SS.lib mlsd_TT.lib mlsd_FF.lib
                           mlsd_all_corners.spef mlsd_func.sdc mlsd_shift.sdc (and mlsd_model.sdc)
    build/mlsd_eco/views:  the same set, named mlsd_eco

scripts/view_figures.py, now the last step of the recipe, read the three
Liberty views of each revision and passed both (116 outputs, every
functional input with its setup and hold arcs, clock-to-output falling
from SS to TT to FF)::

    mlsd                                        SS              TT              FF
    clk insertion, min to max               215 to 381      170 to 293      144 to 250
    clk to out_*, 4 fF load                 444 to 530      332 to 387      269 to 308
    pclk to APB outputs, 10 fF load         207 to 238      151 to 172      120 to 134
    in_* setup                            -185 to -129    -154 to -129    -142 to -126
    in_* hold                               162 to 213      149 to 174      140 to 162
    view_figures PASS: 116 outputs, 0 faults

    mlsd_eco                                    SS              TT              FF
    clk insertion, min to max               215 to 389      170 to 293      144 to 250
    clk to out_*, 4 fF load                 446 to 531      333 to 388      270 to 308
    pclk to APB outputs, 10 fF load         207 to 238      151 to 172      120 to 134
    in_* setup                            -185 to -129    -154 to -129    -142 to -126
    in_* hold                               162 to 213      149 to 174      140 to 162
    view_figures PASS: 116 outputs, 0 faults

Its negative case (``make view-figures-negative``) was seen failing on a
copy of the base's SS view with one hold arc turned into a falling-edge
arc, and on the three views given in the wrong order.

The base's figures equal those of views-01 (route-03) but for the FF
insertion (249 to 250 ps): the routed repair did not touch the port
paths. The ECO's latest SS insertion is 8 ps later, from round 3's
useful skew in the event stage.

Not done: the views were not read back into a chip-level flow. The ECO's
views are of a database that fails the DRC deck (signoff-08).
