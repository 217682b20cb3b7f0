Release 1.2
===========

Release 1.2 of the MLSD block is commit 1234e2b. It mends two faults of release 1.1 in the
pclk domain's handling of ``presetn`` and lays out both revisions again
from the mended RTL. No functional ECO is made on the release 1.1
databases. Both revisions read SIGNOFF PASS (runs/signoff-14,
signoff-15), also under the release bars (runs/release-1.2).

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
ECO round 2 (runs/eco-15)  not kept: round 1 leaves 94 endpoints at
                           -26.6 ps, round 2's estimate reads -35.0 ps, and
                           its whole-die route stopped twice on DRT-1231 and
                           left 447 violations
ECO ``mlsd_eco``, 941 ps   rounds 1 and 3: 94 capture flops clocked later,
(runs/eco-16)              engine 6's ``acs.start`` one tree level earlier;
                           changed nets routed in boxes in three passes;
                           setup +2.1 ps at SS, hold +8.2 ps at FF on RCX
``signoff run`` on the     SIGNOFF PASS; 2,252 cells changed by the goal's
ECO (runs/signoff-15)      formula; own checks pass but the local skew on
                           clk (60.1 ps, pending row)
``--release``              SIGNOFF PASS for both
(runs/release-1.2)
views (runs/views-04)      both revisions
========================== ======================================================

The two sign-offs were made by ``signoff run`` on the same databases that
the release hands off, the base's before the ECO flow changed and the
ECO's by ``make eco-signoff``; one ``make signoff`` over both was not run
for this release. The local skew on clk misses the project's own target
in both revisions (35.2 and 60.1 ps against under 30 ps) and stands in
signoff/pending. The README lists the other open items.

Release 1.1 (doc/release-1.1.rst) carries the two faults above.
