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

Read-back probe (scratch, not committed)
---------------------------------------

A scratch OpenSTA script read the base's views back into a chip-level
timing run: a wrapper with one register on each in_* and out_* bit (66
and 82), clocked from the wrapper's clk port with no tree, and the
block once as its Liberty view (model) and once as its netlist with the
hand-off SPEF read by ``read_spef -path u_block`` (flat), with the
block's clocks, uncertainty and derates. Both loaded and timed every
wrapper register. Worst slack in ps::

    corner  figure          model    flat
    SS      input setup    1017.5   987.8
    SS      input hold     -157.3  -166.0
    SS      output setup    423.7   455.8
    SS      output hold     373.8   332.1
    FF      input setup    1037.8  1016.9
    FF      input hold     -135.3  -139.9
    FF      output setup    643.2   672.2
    FF      output hold     220.4   188.8

The input hold misses are the block's clock insertion (216 to 372 ps at
SS) against a wrapper with no tree: a chip's tree must give the block's
inputs that latency, as doc/integration.rst says. The two forms part by
up to 42 ps, and not as a reference can be trusted: in the flat run the
block's clk port net has no wire capacitance (``report_net u_block/clk``:
0.00), since the hand-off SPEF's port nets are lost where they merge
with the wrapper's nets, and the clock reaches the first buffer with no
wire delay. That makes the flat run's block clock early, which fits
every sign above (output setup better, output hold and input setup
worse). The probe therefore shows that both views load and time, but it
does not measure the model's error; that needs a flat reference with the
port nets' parasitics, which was not built.
