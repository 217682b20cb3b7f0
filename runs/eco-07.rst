eco-07: ECO round 1 on the repair-04 base
==========================================

Round 1 (eco/round1.tcl, Vt swaps only) on the base's final database of
repair-04, made by ``make`` inside the signoff-07 run at commit 19c5842
and signed off there as the ECO revision's final database. The round is
unchanged since eco-02; only the base is new.

From build/mlsd_eco/round1_report.txt (STA at 941 ps on the base's RCX
parasitics)::

                                     before      after
    setup worst, SS                   -34.3      -34.5 ps
    TNS setup, SS                  -12570.0     -625.4 ps
    failing endpoints, SS              1137         53
    hold worst, FF                     10.0       10.0 ps
    SRAM input hold worst, FF          11.0       11.0 ps
    Vt swaps 2629, of which flops driving SRAM inputs 0, undone 0
    SLVT 12950 of 121667 standard cells, 10.6%

No flop that drives an SRAM input was swapped, so the banks' hold at FF
is unchanged (11.0 ps worst, decision bank 0), as design review R13
requires.

Sign-off (signoff-07, ``signoff run signoff/mlsd_eco.toml``, the ECO
revision's whole run with round 1 as its last round):

========================= ===============
figure                    round 1
========================= ===============
setup, func, SS           -34.5 ps
setup, func, TT / FF      +206.3 / +303.8 ps
hold, func, SS / TT / FF  +16.2 / +13.9 / +10.0 ps
hold, shift, FF           +10.0 ps
cells changed (frozen)    2,629 resized (Vt), 0 added, 0 removed, 0 moved
eco_count                 2,629 of 121,667 (2.16%), 0 flops added
SLVT share                10.6%
verdict                   SIGNOFF OPEN (setup, and the base's routing markers)
========================= ===============

The 53 failing endpoints all lie behind the event stage's ``corr_steps``
flops, whose fan-out nets the Vt swaps cannot shorten; round 2 takes them
on (eco-08).
