signoff-08: both revisions from a clean checkout, ECO after three rounds
=========================================================================

``make signoff`` was run as one command in a fresh clone of commit
8f0a9ec, with its build folder linked to the one that ``make eco-final``
had just filled (base of repair-04, ECO rounds 1 to 3 of eco-07 to
eco-09). Nothing upstream had changed, so make ran the two sign-offs
with ``--record`` and the own checks, side by side, from 01:56 to 03:56
UTC: the routing checks took 5,053 and 5,110 s beside the rest, and the
ECO's idle-power check 1,054 s, since it compiles the new netlist.
Nothing else ran on the machine meanwhile.

``mlsd`` (980 ps)::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3550 s
    OPEN  routing      5 of 7 items passed, 5110 s
    SIGNOFF OPEN mlsd (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check found the 10 router-rule markers of repair-04 (7
Corner_Spacing and 3 Lef58EolKeepOut on M2), which stand in
signoff/pending after four attempts (repair-02 to repair-05). Setup is
+4.7 ps at SS, hold +10.0 ps at FF, slew at most 0.3087 ns at SS, IR drop
1.62% (VDD) and 1.37% (VSS), power on the workload 171.4 mW at TT.

``mlsd_eco`` (941 ps)::

    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    FAIL  drc          3 of 4 items passed, 3875 s
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (174.05, 112.19) in mlsd, (174.09, 112.19) in mlsd, (173.02, 108.30) in mlsd and 7 more; stock blocks have none
    OPEN  routing      5 of 16 items passed, 5053 s
    SIGNOFF FAIL mlsd_eco (not signed off): 27 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, faults, record

The ECO meets timing at 941 ps in both modes at every corner: setup
+2.7 ps at SS (+228.5 ps at TT, +303.1 ps at FF), hold +9.2 ps at FF. The
frozen check passed (logic, ports, pins and outline against the base's
final database) with 77 cells added, 11 removed, 2,638 resized and 7
moved, 2,733 by the goal's formula (at most 6,077), and 506 nets
rerouted. The routing check found the 87 router-rule markers that the
pre-check of eco-09 had found, under the pending rows added for them.
The DRC deck found 10 M4 spacing errors beside nets that rounds 2 and 3
routed again on M4; they were not in the pending list of this run, so
the verdict is FAIL. One of them, at (173.02, 108.30) um, is also a
Metal_Spacing marker of the routing check (``clknet_4_7__leaf_event_clk``
and ``u_event._27146_``). A row for them was added after this run, with
the routing rows' cause; the ECO's database is not clean and is not a
hand-off candidate until the rounds' router is fixed.

The own checks:

=========================== ========================= ========================= ===========
check                       ``mlsd``                  ``mlsd_eco``              limit
=========================== ========================= ========================= ===========
scan shift                  16 chains, 12,870 flops,  16 chains, 12,870 flops,  pass
                            1,754 shift cycles        1,754 shift cycles
four-state simulation       pass                      (frozen RTL, base's run)
SLVT share                  8.5%                      10.7%                     35%
region utilization          53.7 / 57.5 / 54.0%       53.7 / 57.5 / 54.1%       70% each
clk insertion, SS           382.5 ps                  395.7 ps                  400 ps
clk local skew, SS          40.0 ps (missed)          52.7 ps (missed)          under 30 ps
pclk insertion / skew, SS   96.8 / 5.7 ps             96.8 / 5.7 ps             400 / 30 ps
idle power, TT              12.7% (9.02/71.28 mW)     12.7% (9.06/71.51 mW)     15%
changed cells (ECO)         --                        2,933 (2.41%), 0 flops    5%, 6,083
root clock gates (ECO)      --                        11 unchanged              frozen
=========================== ========================= ========================= ===========

The ECO's worst local-skew pair is ``u_event.corr_steps[9]`` to
``sum_correlation[1][139]``: the useful skew that round 3 makes on
purpose. The two parts ended with::

    make base-signoff: failed: clock-tree-report
    make eco-signoff: failed: signoff clock-tree-report

``failed: signoff`` is the ECO's FAIL verdict; the base's OPEN verdict
exits 0.

runs/signoff.csv holds this run's figures (written by ``--record``).
``signoff run --release`` was not run on either configuration: rows
remain in signoff/pending, and the ECO's verdict is FAIL.
