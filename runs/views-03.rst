views-03: hand-off views of release 1.1
======================================

``make views`` was run as one command in the clone of the release 1.1
build at commit 1895ccf, from 08:44 to 09:00 UTC on 2026-12-27, after
``make signoff`` (signoff-11) had ended; it built nothing else, since
every stage's stamp was unchanged, and exited with status 0. The views
are of the databases that signoff-10 and signoff-11 signed off: the
base's route-05 and the ECO's round 3 (eco-14). Each Liberty corner was
written in an OpenROAD session of its own (142 to 199 s each), from the
func constraints without their ``set_driving_cell``. Every view file was
written and is not empty::

    build/mlsd/views:      mlsd.gds mlsd.lef mlsd.v mlsd_SS.lib mlsd_TT.lib mlsd_FF.lib
                           mlsd_all_corners.spef mlsd_func.sdc mlsd_shift.sdc (and mlsd_model.sdc)
    build/mlsd_eco/views:  the same set, named mlsd_eco

scripts/view_figures.py, the recipe's last step, passed both (116
outputs, every functional input with its setup and hold arcs,
clock-to-output falling from SS to TT to FF)::

    mlsd                                        SS              TT              FF
    clk insertion, min to max               216 to 372      169 to 283      142 to 241
    clk to out_*, 4 fF load                 414 to 492      309 to 360      251 to 286
    pclk to APB outputs, 10 fF load         202 to 226      148 to 163      117 to 129
    in_* setup                            -171 to -125    -144 to -123    -132 to -119
    in_* hold                               158 to 198      143 to 165      133 to 153
    view_figures PASS: 116 outputs, 0 faults

    mlsd_eco                                    SS              TT              FF
    clk insertion, min to max               215 to 373      169 to 282      142 to 240
    clk to out_*, 4 fF load                 415 to 492      310 to 360      252 to 287
    pclk to APB outputs, 10 fF load         202 to 226      148 to 163      117 to 129
    in_* setup                            -170 to -124    -143 to -122    -131 to -118
    in_* hold                               156 to 197      141 to 164      132 to 152
    view_figures PASS: 116 outputs, 0 faults

``make view-figures-negative`` was run on the new views and failed on a
missing hold arc and on the corners in the wrong order, as it must.

Against release 1.0's views (views-02), the outputs are about 30 ps
earlier at SS (clock-to-output 414 to 492 ps, from 444 to 530), the
latest register clock 9 ps earlier (372 ps, from 381), and the input
setup and hold windows within 15 ps of before. An integrator who
balanced a chip-level tree to release 1.0's views must read these
again.

Liberty view against netlist and parasitics
-------------------------------------------

``make view-ports`` (scripts/view_port_timing.tcl and
scripts/view_port_compare.py, new after release 1.1) was run from the
head's clone on these views, pointed at the release 1.1 build folder
(``BUILD`` and ``ECO_BUILD`` on make's command line), at 10:30 to 10:42
UTC, exit status 0. It times every in_* and out_* bit of each revision
twice with OpenSTA, once as the Liberty view wired to a top of the same
ports and once as the netlist with the SPEF, under the same port
constraints (clocks ideal at the ports and propagated inside, input and
output delays of 0, 4 fF on the outputs, no derate, no uncertainty), and
compares the worst slack of each bit (model less netlist, so positive
where the view is optimistic)::

    mlsd   ports      check   worst, model  worst, netlist   model - netlist, min to max (mean)
    SS     in_* (66)  setup         1105.0          1105.0                     0.0 to 0.0 (0.0)
    SS     in_* (66)  hold          -197.6          -197.6                     0.0 to 0.0 (0.0)
    SS     out_* (82) setup          487.1           486.7                     0.2 to 0.6 (0.4)
    SS     out_* (82) hold           413.3           398.0                  14.8 to 17.9 (16.4)
    FF     in_* (66)  setup         1098.8          1098.8                     0.0 to 0.0 (0.0)
    FF     in_* (66)  hold          -153.1          -153.1                     0.0 to 0.0 (0.0)
    FF     out_* (82) setup          693.3           692.8                     0.2 to 0.6 (0.4)
    FF     out_* (82) hold           250.8           243.3                     7.4 to 9.9 (8.6)

    mlsd_eco (941 ps): the same differences to 0.1 ps (out_* hold 14.9 to
    17.9 ps at SS, 7.4 to 9.9 ps at FF)

The inputs' arcs reproduce the netlist exactly, and the outputs' setup
within 0.6 ps. The outputs' hold is optimistic by 15 to 18 ps at SS and
7 to 10 ps at FF: each out_* pin has a single clock-to-output arc
(one ``cell_rise`` and one ``cell_fall`` table, no separate minimum), so
a chip reading the view takes the late clock-to-output for hold as well.
A chip that times hold at the out_* pins from the Liberty views needs
10 ps of margin at FF (18 ps at SS), or reads the netlist and SPEF for
those paths. ``make view-port-compare-negative`` was seen failing the
comparison on a netlist log with one port line removed.

An earlier scratch probe put the block inside a chip-level wrapper with
registers on the ports and read the netlist in with ``read_spef -path``;
that form lost the parasitics of the block's port nets (``report_net
u_block/clk``: wire capacitance 0.00) and its figures parted from the
view's by up to 42 ps for that reason, so it is not used.
