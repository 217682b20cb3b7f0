views-01: hand-off views of route-03 and eco-02
===============================================

``make views`` in the clean clone of commit b1a1766 that ran signoff-03,
on the final databases of route-03 (``mlsd``) and eco-02 (``mlsd_eco``).
Each Liberty corner was written in a session of its own, from the func
constraints without their one ``set_driving_cell``. The six sessions took
94 to 162 s each. Every view of both revisions was written and is not
empty::

    build/mlsd/views:      mlsd.gds mlsd.lef mlsd.v mlsd_SS.lib mlsd_TT.lib mlsd_FF.lib
                           mlsd_all_corners.spef mlsd_func.sdc mlsd_shift.sdc (and mlsd_model.sdc)
    build/mlsd_eco/views:  the same set, named mlsd_eco

The views are built, not kept in the repository. They were not read back
into a chip-level flow, and the Liberty checks of the integration notes
(clock-to-output ordered SS > TT > FF, setup and hold arcs on every read
input) were run on the route-02 views only.
