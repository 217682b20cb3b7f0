place-01: first placement at 980 ps
===================================

The first run of the whole flow through detailed placement, on the netlist
of synth-01 (six events, the event stage rating each candidate in the same
cycle as its correlation). Timing-driven global placement, repair_design and
detailed placement took 3,095 s on six threads. Timing is at the SS corner
with the func constraints, ideal clocks, 5% derates and 29.4 ps of setup
uncertainty.

From build/mlsd/place_report.txt::

    cells 157668, scan flops swapped 12171
    clk worst setup slack -433.0 ps
    pclk worst setup slack 2162.3 ps
    WNS -433.0 ps, TNS -184614.0 ps

    failing endpoints by unit
    u_event                         565 endpoints, worst   -433.0 ps
    u_reliability                    66 endpoints, worst   -335.5 ps
    gen_engine[5].u_engine            4 endpoints, worst    -59.3 ps
    gen_engine[8].u_engine           15 endpoints, worst     -7.6 ps

    region  utilization (cells, taps and macros over the region)
    west     53.5%
    middle   58.0%
    east     54.5%

Diagnosis
---------

Every one of the 20 worst paths ends on a rating register of the event
stage. The path forms the four-term correlation, both increments and the
saturating rating in one cycle, which is about twice what 941 ps holds.
The per-bit minimum in the reliability unit was a single stage and missed
by 335 ps. The engines missed by at most 59 ps, all in the ACS loop.
Placement by region came out within two points of the floorplan's 52% in
the west and east and six points over in the middle, where the six engines
sit with the control logic.

Fix
---

The event stage was split into five stages (step window, residuals, the
per-position tap product shared by all events, correlations, ratings) and
the minimum into two. NUM_EVENTS was set to 4 (synth-02). The run also
showed that timing-driven placement of 158,000 cells takes close to an hour
here, so the CI flow places without timing.

======================= =========== ===========
figure                  place-01    target
======================= =========== ===========
clk WNS                 -433.0 ps   -49 ps
clk TNS                 -184.6 ns
cells after placement   157,668
======================= =========== ===========
