repair-04: buffering after routing, with the held wires flush
=============================================================

This is the repair-02 stage again (buffers for slew, capacitance and
hold on the routed parasitics, Vt swaps for setup, the changed nets
routed with every other net held as special wiring), with one fix in
scripts/hold_nets.py. It ran as the first stage of ``make signoff`` in a
clean clone of commit a478cb9, on the route-03 database, six threads.

Cause
-----

The router reads a special box whose shape is NONE as a path that
reaches half a width past each end of the box (``io::Parser`` in the
router, ``frcExtendEndStyle`` for NONE). scripts/hold_nets.py wrote every
held wire as such boxes, so each held segment and via pad looked 9 nm
longer at both ends on M2 and M3 than it is. A new wire that ends
diagonally beside the real end of a held wire, inside that phantom
extension, was judged by the router as a parallel neighbour at legal
spacing, while the DRC deck sees two corners 20 nm apart or less
(M2.S.6, M3.S.6). That is the kind of marker that signoff-04 and
repair-03 reported.

hold_nets.py now writes the held boxes as COREWIRE, which the router
reads flush with the box. A DEF written from route.odb and read back gave
the same boxes with the new shape type. Buffering is on by default again
(``MLSD_REPAIR_BUFFERS=0`` turns it off).

The run
-------

From logs/repair.log and logs/repair_route.log::

    repair: 0 hold and 25 slew or capacitance misses, buffering
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 113 hold buffers.
    [INFO RSZ-0051] Resized 140 instances: 0 up, 0 up match, 0 down, 140 VT
    hold_nets: 122251 nets held as special (4845212 shapes), 232 to route and 215 released beside changed cells
    route_changed: 3 violations, 3 held nets in them released for a second pass
    route_changed: routed in 1962 s, 0 violations
    route_changed: routed in 1965 s, 0 violations
    splice_routes: 450 of 450 nets copied from build/mlsd/repair_buffered_routed.def into build/mlsd/repair_buffered_splice.odb
    unchanged nets with identical wires 122166, 703757.5 um
    eco_wires PASS

The route took 4,062 s and peaked at 16.7 GB. The repair and its figures
are the same as repair-02's (same input, same script apart from the
router's view of the held wires):

================================ =========== ===========
figure, final database           route-03    repair-04
================================ =========== ===========
setup SS                         +4.7 ps     +4.7 ps
hold FF                          +2.1 ps     +10.0 ps
slew pins over 0.32 ns           25          0
cells                            126,524     126,640
router violations                0           0
corner-spacing markers, routing  0           7
end-of-line keep-out, routing    0           3
DRC deck                         pass        pass
================================ =========== ===========

The last four rows are from the sign-off of signoff-06 and signoff-07.

What is left
------------

The sign-off's routing check still finds 10 markers on M2, each beside a
net that this stage routed again (corner spacing, such as ``net10368``
against ``net9827`` at (33.206, 74.079) um, and end-of-line keep-out
between two nets of engine 9). The DRC deck passes. A probe read
final.odb and ran ``drt::check_drc`` on a 0.5 um box around the first
marker, once with ``net9827`` as it is and once after turning only that
net into special wiring with the flush boxes (each in a fresh session,
since a second check in one session reuses the first one's design):

============================================ =======
``net9827`` in the check                     markers
============================================ =======
ordinary net, wires ROUTED                   1
ordinary net, wires FIXED                    1
special net, COREWIRE boxes                  0
============================================ =======

So, for this marker at least, the router's rule check does not judge
corner spacing between an ordinary net and special wiring, flush or not.
The half-width extension was one cause (136 markers in signoff-04, 10
here), and this is the other. In the router's source an ordinary net with
FIXED wiring is never routed again, and with such nets present every
iteration rips up only what breaks a rule, so the next step is to hold
the nets near the changed ones that way instead of as special wiring. A
trial of that was started after this run and is not part of this record.

The layout picture of the final database is runs/repair-04.png, and the
track use by 4 um tile is runs/repair-04-use.png (flow/route_picture.py
on final.gds; the fullest tile uses 75% of one layer's tracks).

Not run or not checked
----------------------

- The markers were not mended, so the base's routing check fails and
  stands in signoff/pending with the three attempts.
- The route's memory with the nets held as ordinary FIXED nets is not
  known yet.
