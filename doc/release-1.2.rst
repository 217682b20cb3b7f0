Release 1.2
===========

Release 1.2 of the MLSD block is in preparation and is not signed off.
It mends two faults of release 1.1 in the pclk domain's handling of
``presetn`` and lays out both revisions again from the mended RTL. No
functional ECO is made on the release 1.1 databases.

What changes from release 1.1
-----------------------------

At the ports:

- ``apb_pready`` falls as soon as ``presetn`` falls, so an APB access
  whose access phase meets the fall of presetn waits through the reset
  and then completes on the registers as they are after it. In release
  1.1 such an access completed with OKAY at the first pclk edge in reset
  and had no effect. A COMMIT, IDLE or CLEAR that waited this way gets
  ``apb_pslverr``, because the default transfers are then pending.
- After a presetn, FRAMING and ZERO_REL read 0 until the first snapshot
  taken after the reset has arrived. In release 1.1 they could return the
  count from the start of the reset between about 25 and 50 ns after it.

In the netlist, ``apb_pready`` is a flop with an asynchronous clear, which
the kit has only without scan, so it is off the scan chains like the
reset synchronizers. In ``test_mode`` it is cleared straight from
``presetn``. The specification lists both changes under "RTL freeze",
and runs/rtl-02 gives the faults, the mends and the testbench's results
before and after.

Layout
------

========================== ======================================================
step                       state
========================== ======================================================
base ``mlsd``, 980 ps      built from an empty build folder and routed
                           (runs/route-07): setup +5.2 ps at SS and hold
                           +10.6 ps at FF after 100 Vt swaps, no router
                           violation
``signoff run`` on the     SIGNOFF FAIL on one clock pin's slew at TT (71.0 ps
base (runs/signoff-12)     against at most 60 ps) on a leaf that the tree builder
                           stretched over 120 um; every other check passes
clock-pin stage            the pin moved to a leaf of the same clock 3.2 um
(runs/route-08)            away, its two nets routed again in a strip; worst
                           register clock pin 22.8 ps at TT
``signoff run`` on it      the slew met; SIGNOFF FAIL on one router-rule
(runs/signoff-13)          marker between the new wire and a held neighbour
clock-pin stage with the   a second strip pass routed the marker's other net
marker check (route-08)    with the two; no new marker, worst register clock
                           pin 22.8 ps at TT; setup +5.2 ps at SS, hold +8.8 ps
                           at FF after 100 Vt swaps
``signoff run`` on it      SIGNOFF PASS, after a rebuild from an empty build
(runs/signoff-14)          folder with the same figures; own checks pass but
                           the local skew on clk (35.2 ps, pending row)
ECO ``mlsd_eco``, 941 ps   not built: round 1 leaves 94 endpoints at -26.6 ps,
(runs/eco-15)              round 2's estimate reads -35.0 ps, and its route
                           stopped twice on DRT-1231 and left 447 violations
views, ``make signoff``,   not run
``--release``
========================== ======================================================

Until release 1.2 is made, release 1.1 (doc/release-1.1.rst) is the last
signed-off release. Its databases carry the two faults above.
