Runs
====

Every run of the flow that decided something. Timing is at the SS corner
with the func constraints and ideal clocks; hold, overflow and DRC are not
measured before the clock tree and routing. Area is given as the cell count
(synthesis: logic and flops; placement: every instance).

========= ================= ========== ========== ====== ========= ===== ========= ============================
run       stage reached     clk WNS    clk TNS    hold   overflow  DRC   cells     decided
========= ================= ========== ========== ====== ========= ===== ========= ============================
synth-01  synthesis         --         --         --     --        --    139,715   NUM_EVENTS 6 is too large
place-01  detailed place    -433.0 ps  -184.6 ns  --     --        --    157,668   event stage re-pipelined
synth-02  synthesis         --         --         --     --        --    113,731   NUM_EVENTS set to 4
place-02  detailed place    -115.5 ps  -61.2 ns   --     --        --    145,829   ACS and correlation remain
place-03  detailed place    -0.4 ps    -1.1 ps    --     --        --    125,792   placed timing within 5%
========= ================= ========== ========== ====== ========= ===== ========= ============================
