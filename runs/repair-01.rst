repair-01: the routed repair stage, tried on route-01
=====================================================

flow/repair.tcl was developed on a copy of the route-01 database before the
rebuild reached routing. It extracts the routed layout with RCX, reads the
SPEF at both corners, and repairs on those parasitics.

The first version buffered for slew and hold and repaired setup with every
move, then legalised the new cells with the others locked, took up the
wires of the 455 nets whose pins changed and ran detailed_route again. The
router went over the whole layout in its first pass, and the process was
killed by the kernel at 44 GB::

    Completing 20% with 0 violations.
    elapsed time = 00:05:48, memory = 37362.69 (MB).
    Out of memory: Killed process 25352 (openroad.bin) total-vm:45050624kB, anon-rss:44085284kB

A second try on four threads reached 20 GB at 10% of the first pass after
six minutes and was stopped. So a detailed route of the routed block does
not fit this machine, and buffering after routing is off by default
(MLSD_REPAIR_BUFFERS=1 turns it on). Two OpenROAD faults were also met on
the way. A Vt swap with the global router set up but not in incremental
mode crashed (SIGSEGV in GlobalRouter::addDirtyNet), and repair_design
after the swaps failed on a swapped net's global route (RSZ-0074), so the
stage now starts incremental global routing first and buffers before it
swaps.

Setup is repaired by Vt swaps alone, which keep every footprint. The ECO
work then found that a swap made while the incremental global router is
active takes up the wires of the cell's nets: a database written from such
a session had 5,084 nets without wires against 82. So the timing session
only writes the list of swaps, and flow/apply_swaps.tcl makes them on a
copy of the routed database in a session with no timer or router. Repair
also swapped pins in one run despite ``-sequence vt_swap``, which leaves
wires on the wrong pins, so it now runs with ``-skip_pin_swap``. On
route-01::

    cells 125629, Vt swaps 24, cells added or changed 24, nets routed again 0
    misses on the routed parasitics: hold 0, slew or capacitance 18, not buffered
                               before      after
    slow setup worst            -10.8        1.6 ps
    fast hold worst               2.5        2.5 ps
    TNS setup                  -134.0        0.0 ps
    repair took 362 s
    apply_swaps: 24 cells swapped

The applied database has the same wires as route.odb (121,605 nets with
wires, 82 without, 697,819,970 dbu of wire).

The 18 slew misses of route-01 are on the ``corr_steps`` net of probe-941,
whose cause is fixed in placement for the rebuild, so the stage leaves them
to sign-off here.
