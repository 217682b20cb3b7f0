repair-05: nets beside the changed ones held as ordinary nets (stopped)
=======================================================================

The fourth attempt at the 10 router-rule markers of repair-04 (7
``Corner_Spacing`` and 3 ``Lef58EolKeepOut`` on M2). A ``drt::check_drc``
probe in repair-04 showed that the router judges corner spacing against
an ordinary net with FIXED or ROUTED wiring and not against special
wiring. So this trial held every net whose wires come within 2 um of the
pin box of a net to be routed as an ordinary net with FIXED wiring, and
the rest as special wiring as before. The router does not route a net
with FIXED wiring again.

It ran in a scratch folder on repair-04's own input: the repaired
database with the wires of its 450 changed nets taken out, six threads,
with scratch copies of scripts/hold_nets.py (the FIXED selection) and
flow/route_changed.tcl (FIXED nets counted as held and releasable). Only
the ECO's round 2 route (four threads, 8.6 GB) ran beside it.

What was seen
-------------

From the scratch run's log::

    hold_nets: 122248 nets held, 34050 of them as ordinary nets with fixed wiring, 88198 as special (3175419 shapes), 450 to route and 0 released beside changed cells
    Number of snets:          88200
    Number of nets:           34500
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:42, memory = 15205.39 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:07:54, memory = 29037.03 (MB).

Pin access for the 34,500 ordinary nets took about 15 minutes at 2 to
3 GB. In the first iteration the router's memory then rose by about
14 GB for each tenth of the die, so the iteration would have needed
well over the machine's 47 GB. A memory guard of the scratch run stopped
it at 20% when less than 3 GB was free. The two earlier starts of the
same trial, in the last working session, were stopped the same way
before their first iteration, with sign-off runs beside them.

For comparison, repair-04 held every net as special wiring and peaked
at 16.7 GB for its whole route.

Result
------

Not usable as it stands: holding tens of thousands of nets as ordinary
nets costs the router memory in every tile it visits, not only where
nets are routed. Nothing was written, and the committed flow is
unchanged; the 10 markers stay in signoff/pending.

A narrower probe
----------------

The same session then tried the narrow form at once, on repair-04's own
routed repair database: only the 5,081 nets whose wires come within
0.1 um of a wire of the 450 routed nets, on the same layer, were held as
ordinary FIXED nets (the rest special, 4,300,463 shapes), and the 450
nets were routed again from scratch. The router's memory after the first
tenth of its first iteration was the same as with 34,050 such nets::

    Completing 10% with 0 violations.
    elapsed time = 00:03:14, memory = 14178.48 (MB).

It was stopped by hand there, because the ECO's round 3 and a sign-off
run beside it would have run out of memory. So the memory does not come
from the number of FIXED nets; what in the router causes it was not
found.

Next
----

Find where the router's memory goes with ordinary FIXED nets present
(the same run with a handful of such nets, alone on the machine), or
route each marker's net again in a small region of its own. Either is to
be judged on a scratch copy before it goes into the flow.
