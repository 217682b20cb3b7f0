cts-01: first clock tree, bank clocks behind their neighbours
=============================================================

Port buffers and 16 scan chains were added to the place-04 database
(flow/scan.tcl: 15 chains of 850 or 851 clk flops, one of 202 pclk flops,
seven synchronizer first stages held off), then the tree was built with
LVT BUFx12 buffers (flow/cts.tcl as of commit 50e9cf4). The 11 root gates
stand at the die centre. The bank clock pins were taken off the net before
the tree and hung on it afterwards, each through its own buffer on the tree
net whose arrival was nearest the neighbouring flops' mean less 80 ps and a
guessed 20 ps for the tap itself. Setup and hold were then repaired at SS
and FF with a 10 ps hold margin, on estimated parasitics.

The first attempt stopped at over 11,000 failing setup endpoints: the
functional constraints leave scan_en free in the flow (so that the shift
paths from QN to SI get hold repair), and its 13,000-pin net was then timed
as a 392 ps input. scan_en is static in both signed-off modes, so the flow
now sets a false path from it (flow/corners.tcl). The committed SDC files
are unchanged.

From build/mlsd/cts_report.txt::

    cells 128100, hold buffers 5531
    slow  setup worst     -2.7 ps
    slow  hold  worst     14.4 ps
    fast  hold  worst      6.4 ps
    clk    12762 registers, min  325.7, mean  379.7, max  411.8 ps
    u_sample_buffer.gen_bank\[5\].u_ram.u_macro  166  388.8  430.1  -41.3

Every bank's clock arrived 26 to 41 ps after its neighbours (two banks were
within 4 ps) instead of 80 ps ahead. The tap's own delay had been guessed
at 20 ps. Measured in cts-02, it is 108 to 140 ps, because the nearest
upstream net is often tens of microns away. Hold at the bank inputs was
then met only by buffers, which is the outcome that the plan's review warned
of (R10). Insertion to the gated flops reached 412 ps, over the 400 ps of
the specification.
