place-03: placement at four events
==================================

The flow as committed (478da4f: synthesis at four events, floorplan, power
grid, timing-driven global placement, repair_design, setup repair and
detailed placement) took 1,920 s for placement on six threads. The picture
is place-03.png (``make picture``). Timing is at the SS corner with the
func constraints, ideal clocks, scan flops, 5% derates and 29.4 ps of setup
uncertainty.

From build/mlsd/place_report.txt::

    cells 125792, scan flops swapped 12968
    worst setup slack before repair_timing -131.0 ps
    clk worst setup slack -0.4 ps
    pclk worst setup slack 2125.8 ps
    WNS -0.4 ps, TNS -1.1 ps

    failing endpoints by unit
    u_event                           2 endpoints, worst     -0.4 ps
    gen_engine[0].u_engine            2 endpoints, worst     -0.4 ps
    gen_engine[2].u_engine            1 endpoints, worst     -0.0 ps

    region  utilization (cells, taps and macros over the region)
    west     53.0%
    middle   56.6%
    east     53.2%

What changed against place-02
-----------------------------

Four events instead of six take 20,000 cells out of the east region, and the
event stage's step selects fan out to two thirds of the gates, so the
correlation sum came within repair's reach. The worst paths that remain are
the ACS loops (survivor and path-metric registers) and the branch metrics
of engines 0, 3 and 7 and the energy registers of the event stage, all
within 1 ps. Placed timing is within the 5% asked of this stage (-49 ps at
980 ps); the clock tree and its skew, hold and the routed parasitics are not
yet in.

The middle region is 4.6 points over its 52%: the six engines there share
it with the APB, configuration and counter logic, and repair adds buffers
on the long read buses from the west banks.

======================= =========== =========== ===========
figure                  place-02    place-03    target
======================= =========== =========== ===========
events                  6           4
clk WNS                 -115.5 ps   -0.4 ps     -49 ps
clk TNS                 -61.2 ns    -1.1 ps
cells after placement   145,829     125,792
run time                2,567 s     1,920 s
======================= =========== =========== ===========
