grt-01: global routing of cts-02
================================

Global routing of the cts-02 database on M2 to M7 with the platform's
capacity adjustment of 0.25 on every layer (flow/grt.tcl), then setup and
hold repair on the routed estimate, with only the touched nets routed again.
The step took 826 s on six threads.

From the router's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              884853        414763           46.87%             0 /  0 /  0
    M3             1171432        417947           35.68%             0 /  0 /  0
    M4              911056        216792           23.80%             0 /  0 /  0
    M5              889982         91595           10.29%             0 /  0 /  0
    M6              658788         34587            5.25%             0 /  0 /  0
    M7              623710          1705            0.27%             0 /  0 /  0
    Total          5139821       1177389           22.91%             0 /  0 /  0

From build/mlsd/grt_report.txt::

    cells 125629, added by repair 313
    before repair: worst setup -64.3 ps, worst hold 1.7 ps
    slow  setup worst    -24.4 ps
    slow  hold  worst     19.9 ps
    fast  hold  worst      7.7 ps
    TNS setup -620.8 ps

There is no overflow on any layer, and M6 and M7 are almost unused, so the
block is not short of routing. Setup reads 64 ps worse on the routed
estimate than on the placement estimate of cts-02. Repair brought it to
-11.8 ps over 5 endpoints before the repaired nets were routed again, and to
-24.4 ps after. The worst paths are still the event stage's correlation sums
and the engines' ACS registers. Detailed routing was started on this
database, since the global-route estimate is known to read setup
pessimistically on this kit and the remaining paths are within 2.5% of the
period.
