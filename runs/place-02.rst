place-02: placement with the pipelined event stage
==================================================

The second full placement ran on the netlist with the event stage in five
stages and the minimum in two, still at six events, and added setup repair
(repair_timing) on the legal placement before the final detailed
placement. It took 2,567 s on six threads. The picture (place-02.png, made by
``make picture``) shows the cells coloured by unit and the 14 macros in
grey: the sample banks in two rows of four at the west, the decision banks
in two rows of three at the east, each pair back to back.

From build/mlsd/place_report.txt::

    cells 145829, scan flops swapped 13700
    worst setup slack before repair_timing -526.9 ps
    clk worst setup slack -115.5 ps
    pclk worst setup slack 2119.1 ps
    WNS -115.5 ps, TNS -61199.9 ps

    failing endpoints by unit
    gen_engine[7].u_engine          200 endpoints, worst   -115.5 ps
    u_event                         465 endpoints, worst   -114.9 ps
    u_reliability                     3 endpoints, worst   -108.6 ps
    gen_engine[4].u_engine          189 endpoints, worst   -100.7 ps
    gen_engine[2].u_engine          180 endpoints, worst    -97.0 ps

    region  utilization
    west     55.3%
    middle   56.5%
    east     53.4%

Diagnosis
---------

Two kinds of path remain, both about 115 ps short. In every engine the
add-compare-select loop ends on the survivor registers: the one-cycle
recursion through the 14-bit modular adders, the six compares and the
one-hot select, with the start flag's fan-out of 56 ahead of it. The
engine's own synthesis had left +21 ps in LVT before wires, uncertainty and
derates. In the event stage the four-term correlation sum ends on
sum_correlation, after a step select that fans out to about 160 gates. The
placed engines are spread over about 40 um each, so the loop's wires add
to the cell delay.

Next fixes, not yet run: map the ACS loop to SLVT cells (the SLVT share is
7.4%, far below the 35% limit), duplicate the start flag per state, and
split the correlation sum of the event stage over two stages.

======================= =========== =========== ===========
figure                  place-01    place-02    target
======================= =========== =========== ===========
clk WNS                 -433.0 ps   -115.5 ps   -49 ps
clk TNS                 -184.6 ns   -61.2 ns
cells after placement   157,668     145,829
run time                3,095 s     2,567 s
======================= =========== =========== ===========
