Release 1.0
===========

Release 1.0 of the MLSD block is commit 5f2120f: its RTL, constraints,
flow scripts and sign-off configurations built both revisions below, and
``make signoff`` ran from a clean clone of it (runs/signoff-09). The
commits after it add this note, the run records, the README, the reasons
(not the rows) in signoff/pending, and the scripts of a router probe
(flow/strip_route.py and .tcl, runs/repair-06) that no make target runs;
none of them changes an input of the build or a verdict of the sign-off.

Neither revision is signed off. Both give SIGNOFF OPEN: everything that
fails stands in signoff/pending with its figure, cause and attempts. The
release bars (``signoff run --release``) fail on those open items, as
they must (runs/release-1.0).

Revisions
---------

============================== ================================= =================================
                               base ``mlsd``                     ECO ``mlsd_eco``
============================== ================================= =================================
clock ``clk``                  980 ps (1.020 GHz)                941 ps (1.063 GHz)
database                       routed repair of repair-04        ECO rounds 1 to 3 (eco-07 to
                                                                 eco-09) on the base's database
sign-off (signoff-09)          OPEN: 10 router-rule markers      OPEN: 87 router-rule markers and
                               on M2                             10 M4 spacing errors of the DRC
                                                                 deck
``--release`` (release-1.0)    FAIL: routing open                FAIL: routing and DRC open
setup at SS / hold at FF       +4.7 / +10.0 ps                   +2.7 / +9.2 ps
IR drop, VDD / VSS             1.62 / 1.37%                      1.68 / 1.41%
power on the workload, TT      171.4 mW                          177.6 mW
cells changed by the ECO       --                                2,933 (2.41%), no flop added
own checks                     all pass but local skew           all pass but local skew
                               (40.0 ps)                         (52.7 ps)
============================== ================================= =================================

The ECO revision keeps the base's RTL, outline, pins, macro placement and
root clock gates; its changes are Vt swaps, sizing and buffers, and its
changed nets are routed again. doc/integration.rst gives the differences
that a chip integrator sees.

Hand-off views
--------------

``make views`` builds, for each revision, the GDS, the LEF abstract,
Liberty timing views at SS, TT and FF (each written in an OpenROAD
session of its own), the final Verilog netlist, the SPEF (one file, since
the kit's extraction rules have one RC corner) and the SDC of the func
and shift modes (runs/views-02). The views are built from the databases
above and are not kept in the repository. doc/integration.rst describes
their use; figures that involve the register-file macro are estimates,
because it has only a typical Liberty view.

Open items
----------

The rows of signoff/pending, and the other open items that the README
lists:

- Router-rule markers (base 10, ECO 87) and the ECO's 10 M4 spacing
  errors of the DRC deck, all beside nets that the routed repair or the
  ECO rounds routed again with every other net held as special wiring.
  The router does not judge end-of-line and corner rules against
  special wiring. Five attempts (repair-02 to repair-06); the next is
  described in signoff/pending.
- Local skew: 40.0 ps (base) and 52.7 ps (ECO) against under 30 ps,
  after three attempts on the base's tree.
- ``make signoff`` from an empty build folder was not run; the
  sign-offs used the databases that make had built at the same inputs.
- The views were not read back into a chip-level flow.
- Size: 113,944 cells against the requirement's about 50,000 (R12); the
  customer's view is needed.
