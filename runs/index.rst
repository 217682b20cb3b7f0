Runs
====

Every run of the flow that decided something. Timing is at the SS corner
with the func constraints, with ideal clocks before the tree and propagated
clocks after it. Hold is the worst of SS and FF. Overflow and DRC are not
measured before routing. Area is given as the cell count
(synthesis: logic and flops; placement: every instance).

=========== ================= ========== ========== ====== ========= ===== ========= ============================
run         stage reached     clk WNS    clk TNS    hold   overflow  DRC   cells     decided
=========== ================= ========== ========== ====== ========= ===== ========= ============================
synth-01    synthesis         --         --         --     --        --    139,715   NUM_EVENTS 6 is too large
place-01    detailed place    -433.0 ps  -184.6 ns  --     --        --    157,668   event stage re-pipelined
synth-02    synthesis         --         --         --     --        --    113,731   NUM_EVENTS set to 4
place-02    detailed place    -115.5 ps  -61.2 ns   --     --        --    145,829   ACS and correlation remain
place-03    detailed place    -0.4 ps    -1.1 ps    --     --        --    125,792   placed timing within 5%
place-04    detailed place    -0.0 ps    -0.0 ps    --     --        --    120,554   ABC for 700 ps kept
cts-01      clock tree        -2.7 ps    -10.9 ps   6.4 ps --        --    128,100   bank taps behind flops
cts-02      clock tree        -0.4 ps    -0.4 ps    7.7 ps --        --    125,316   SLVT tree, measured taps
grt-01      global route      -24.4 ps   -620.8 ps  7.7 ps 0         --    125,629   routed without overflow
route-01    detailed route    -10.8 ps   -134.0 ps  2.5 ps 0         0     120,656   first GDS; repair next
signoff-01  sign-off          -10.8 ps   -134.0 ps  -21.8  0         0     120,656   misses in signoff/pending
probe-941   STA, 941 ps       -49.8 ps   -14.6 ns   --     --        --    120,656   no RTL change, place fix
rtl-01      rtl check         --         --         --     --        --    113,944   arrays mapped word by word
power-01    power             --         --         --     --        --    120,656   idle figures agree
repair-01   routed repair     +1.6 ps    0.0 ps     2.5 ps 0         --    125,629   Vt swaps only after routing
place-05    detailed place    +1.1 ps    0.0 ps     --     --        --    120,616   upstream fixes in one run
cts-03      clock tree        -1.7 ps    -3.8 ps    5.3 ps --        --    126,461   fixed gates: skew worse
grt-02      global route      -15.1 ps   -357.4 ps  8.9 ps 0         --    126,814   routed without overflow
cts-04      clock tree        -1.7 ps    -3.8 ps    4.9 ps --        --    126,146   gates balanced: skew 40 ps
route-02    final database    -7.7 ps    -7.7 ps    5.4 ps 0         0     126,814   3 upsizes lost; 42 slew pins
signoff-02  sign-off          -7.7 ps    -7.7 ps    5.4 ps 0         0     126,814   rtl, IR, shift now pass
grt-03      global route      -15.1 ps   -227.7 ps  7.6 ps 0         --    126,524   balanced tree, slew margin
route-03    final database    +4.7 ps    0.0 ps     2.1 ps 0         0     126,524   every swap kept; slew net
signoff-03  sign-off          +4.7 ps    0.0 ps     2.1 ps 0         0     126,524   OPEN: slew only
eco-02      ECO round 1       -34.6 ps   -609.4 ps  2.1 ps 0         0     126,524   2,840 swaps; sizing next
views-01    hand-off views    --         --         --     --        --    126,524   both revisions' views built
repair-02   routed repair     +4.7 ps    0.0 ps     10.0   0         0     126,640   buffers fix slew, not DRC
signoff-04  sign-off          +4.7 ps    0.0 ps     10.0   0         0     126,640   FAIL: corner spacing
eco-03      ECO round 2       -34.7 ps   -475.8 ps  2.1 ps 0         --    126,516   splits gain TNS, not WNS
signoff-05  sign-off          +4.7 ps    0.0 ps     2.1 ps 0         0     126,524   OPEN: slew only; ECO OPEN
eco-04      ECO round 2       -30.9 ps   -368.6 ps  8.9 ps 0         --    126,644   trunks on M4-M7: -3.7 ps
eco-05      ECO round 3       -0.1 ps    -0.1 ps    8.9 ps 0         --    126,683   insertion 411 ps: cap 397
repair-03   routed repair     +4.7 ps    0.0 ps     9.5 ps 0         303   --        check pass: DRC worse
eco-06      ECO round 3       +4.3 ps    0.0 ps     6.9 ps --        --    --        estimate: launch flops up
repair-04   routed repair     +4.7 ps    0.0 ps     10.0   0         10    126,640   held wires flush: 136 to 10
signoff-06  sign-off          +4.7 ps    0.0 ps     10.0   0         10    126,640   FAIL: stale rows, routing
signoff-07  sign-off          +4.7 ps    0.0 ps     10.0   0         10    126,640   FAIL: check killed; ECO OPEN
repair-05   routed repair     --         --         --     --        --    --        FIXED neighbours: memory
eco-07      ECO round 1       -34.5 ps   -625.4 ps  10.0   0         10    126,640   2,629 changed (2.16%)
eco-08      ECO round 2       -30.1 ps   -360.5 ps  8.9 ps 0         --    126,648   +172 changed, 2,801 in all
eco-09      ECO round 3       +2.7 ps    0.0 ps     9.2 ps 0         87    126,706   +132 changed, 2,933 in all
views-02    hand-off views    --         --         --     --        --    --        both revisions' views again
signoff-08  sign-off          +4.7 ps    0.0 ps     10.0   0         10    126,640   base OPEN; ECO FAIL: M4 DRC
signoff-09  sign-off          +4.7 ps    0.0 ps     10.0   0         10    126,640   release 1.0: both OPEN
release-1.0 --release         +4.7 ps    0.0 ps     10.0   0         10    126,640   release bars: both FAIL
repair-06   routed repair     --         --         --     --        --    --        strips: 7 of 8 pairs clear
estimate-01 grt-03 / route-03 --         --         --     --        --    --        fanout 31, margins 20% / 15
rebuild-01  global route      -15.1 ps   -227.7 ps  7.6 ps 0         --    126,524   same bytes; CPU math differs
eco-10      ECO round 2 route --         --         --     --        --    --        fits (40.1 GB); DRT-1231
grt-04      global route      -18.2 ps   -130.6 ps  12.0   0         --    130,503   fanout limit, grt judged
route-04    detailed route    -14.9 ps   --         -2.2   0         0     130,503   repair stops: 7 hold misses
cts-05      clock tree        -1.9 ps    --         -27.9  --        --    137,444   hold margin 25 fails: back to 15
repair-07   routed repair     +5.6 ps    0.0 ps     2.0    --        --    130,503   route-04 closed by Vt swaps alone
eco-11      ECO round 1       -12.7 ps   -51.4 ps   6.7    --        --    --        faster flops: 9 endpoints left
grt-05      global route      -20.9 ps   -72.1 ps   14.9   0         --    130,709   two sessions: -10.0 then -20.9
route-05    routed repair     +5.4 ps    0.0 ps     2.9    0         0     130,709   empty folder: met by swaps alone
eco-12      ECO round 1       -31.4 ps   -135.7 ps  2.9    --        --    --        12 endpoints left at 941 ps
eco-13      ECO round 2 route -27.8 ps   -136.7 ps  3.0    --        0     --        whole-die router: clean, 1.5 h
eco-14      ECO round 3 route +1.9 ps    0.0 ps     4.8    --        0     --        ECO closed at 941 ps, 45.6 GB
signoff-10  sign-off          +5.4 ps    0.0 ps     2.9    0         0     125,736   1.1 build: only stale rows fail
release-1.1 --release         +5.4 ps    0.0 ps     2.9    0         0     125,736   release 1.1: both PASS
signoff-11  sign-off          +5.4 ps    0.0 ps     2.9    0         0     125,736   make signoff: both PASS
views-03    hand-off views    --         --         --     --        --    --        release 1.1 views built
cts-06      clock tree        -1.0 ps    -1.0 ps    13.0   --        --    129,937   skew cause; 31.4 ps est.
cts-07      clock tree        -1.0 ps    -1.0 ps    13.3   --        --    129,861   gates trimmed; 29.3 ps est.
route-06    routed repair     -12.3 ps   -12.3 ps   3.1    0         0     130,600   cts-06 tree: 47.1 ps routed, not taken
rtl-02      bench, rtl check  --         --         --     --        --    113,917   two pclk-reset faults mended
route-07    routed repair     +5.2 ps    0.0 ps     10.6   0         0     129,620   1.2 base: met by 100 swaps
signoff-12  sign-off          +5.2 ps    0.0 ps     10.6   0         0     129,620   1.2 base FAIL: 1 clock pin slew
route-08    routed repair     +5.2 ps    0.0 ps     8.8    0         0     129,620   1 clock pin moved, strip-routed
signoff-13  sign-off          +5.2 ps    0.0 ps     8.8    0         1     129,620   slew met; 1 marker beside the strip
signoff-14  sign-off          +5.2 ps    0.0 ps     8.8    0         0     129,620   1.2 base: SIGNOFF PASS
eco-15      ECO round 2 route -35.0 ps   --         5.9    --        447   --        2 DRT-1231 stops; not built
eco-16      ECO round 3 route +2.1 ps    0.0 ps     8.2    --        7     --        box route: 1 net each, 25 min
signoff-15  sign-off, ECO     +2.1 ps    0.0 ps     8.2    0         0     124,796   1.2 ECO: SIGNOFF PASS
views-04    hand-off views    --         --         --     --        --    --        release 1.2 views built
release-1.2 --release         +5.2 ps    0.0 ps     8.8    0         0     129,620   release 1.2: both PASS
=========== ================= ========== ========== ====== ========= ===== ========= ============================
