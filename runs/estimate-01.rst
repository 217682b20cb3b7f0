estimate-01: global-route estimate against the routed parasitics
================================================================

The measurement behind the fanout limit and the margins of the flow's
repairs before routing (flow/config.tcl, flow/corners.tcl). It reads the
databases that the records grt-03 and route-03 describe, which the build
folder held unchanged, at commit 6cc9624's flow:

- the estimate: build/mlsd/grt.odb with the parasitics that
  ``estimate_parasitics -global_routing`` takes from its stored global
  routes (flow/estimate_error.tcl without MLSD_MEASURE_SPEF);
- the routed figures: build/mlsd/route.odb, the detailed route of that
  same database before any repair, with build/mlsd/route.spef, which the
  repair stage extracted from it (MLSD_MEASURE_SPEF).

Both have the same netlist, so every net and endpoint compares one to
one. flow/estimate_error.tcl wrote each net's fanout, pin span and worst
load slew at SS, and each endpoint's setup and hold slack where it was
under 100 and 50 ps; flow/estimate_error.py compared them. Its output,
without the list of slow nets::

    nets in both tables with an estimated slew of 20 ps or more: 51777, besides 6 nets of tie cells, which are left out

    routed / estimated worst load slew, by fanout
        fanout    nets  median     p99     max over 1.15  worst net
           2-7   47671   0.951   1.086   1.720       144  net9983 (2 loads, 112 um, BUFx3_ASAP7_75t_L, 105 -> 180 ps)
          8-15    2480   0.972   1.154   1.280        28  net12272 (14 loads, 75 um, BUFx6f_ASAP7_75t_SL, 78 -> 100 ps)
         16-23     688   0.988   1.217   1.425        18  net11071 (23 loads, 63 um, BUFx10_ASAP7_75t_L, 83 -> 119 ps)
         24-31     290   1.001   1.199   1.403        13  net5016 (31 loads, 44 um, BUFx24_ASAP7_75t_L, 89 -> 125 ps)
         32-47     288   1.009   1.214   1.271        13  net5166 (45 loads, 71 um, BUFx24_ASAP7_75t_L, 85 -> 108 ps)
         48-63     272   1.015   1.261   1.371        20  net13435 (60 loads, 27 um, BUFx24_ASAP7_75t_R, 164 -> 224 ps)
         64-95      85   1.042   1.312   1.312         8  net13451 (66 loads, 22 um, BUFx24_ASAP7_75t_R, 155 -> 203 ps)
           96+       3   1.324   1.525   1.525         2  net10368 (99 loads, 34 um, BUFx10_ASAP7_75t_L, 222 -> 338 ps)

    the same for nets whose estimated slew is 150 ps or more
        fanout    nets  median     p90     max  worst net
           2-7     235   0.969   1.085   1.352  u_input.beat_data\[9\] (2 loads, 64 um, INVx1_ASAP7_75t_L, 154 -> 209 ps)
          8-15     334   0.972   1.028   1.150  net12003 (15 loads, 52 um, BUFx2_ASAP7_75t_L, 152 -> 174 ps)
         16-23     128   0.968   1.069   1.139  net11184 (21 loads, 93 um, BUFx10_ASAP7_75t_SL, 154 -> 175 ps)
         24-31      94   0.981   1.063   1.165  net12267 (31 loads, 42 um, BUFx3_ASAP7_75t_SL, 158 -> 184 ps)
         32-39      68   0.995   1.056   1.243  net11936 (32 loads, 82 um, BUFx10_ASAP7_75t_SL, 173 -> 215 ps)
         40-47      52   1.016   1.118   1.196  net4928 (44 loads, 45 um, BUFx10_ASAP7_75t_L, 206 -> 247 ps)
         48-63     193   1.021   1.135   1.371  net13435 (60 loads, 27 um, BUFx24_ASAP7_75t_R, 164 -> 224 ps)
           64+      60   1.054   1.215   1.525  net10368 (99 loads, 34 um, BUFx10_ASAP7_75t_L, 222 -> 338 ps)

    routed / estimated worst load slew, by span of the pins
       span um    nets  median     p99     max over 1.15
          0-20   46751   0.950   1.055   1.324         5
         20-50    3399   0.993   1.186   1.525        74
        50-100    1034   1.003   1.311   1.425        94
       100-200     593   1.007   1.343   1.720        73

    hold slack lost from estimate to route over 21384 endpoints near the limit: median 0.9, p99 10.9, p99.9 15.3, max 17.5 ps (u_sample_buffer.gen_bank[7].u_ram.u_macro/waddr_in[2]: 49.1 -> 31.6)
      routed hold slack: worst 2.1 ps; under 0: 0
      endpoints under 15 ps on the estimate: 1373, loss p99.9 8.6, max 10.2 ps (gen_engine[5].u_engine.acs.survivor[81]$_DFF_P_/SI: 12.3 -> 2.1)
      endpoints under 25 ps on the estimate: 11215, loss p99.9 8.5, max 12.8 ps (u_decision_buffer.gen_sample_bank[3].u_ram.wdata[59]$_DFFE_PP_/SI: 18.9 -> 6.2)

    setup slack lost from estimate to route over 2597 endpoints near the limit: median -17.5, p99 14.0, p99.9 22.2, max 23.7 ps (u_event.sum_correlation[3][14]$_DFF_P_/D: 27.1 -> 3.5)
      routed setup slack: worst -22.8 ps; under 0: 53
      endpoints under 15 ps on the estimate: 739, loss p99.9 20.3, max 20.3 ps (u_event.sum_correlation[0][156]$_DFF_P_/D: 9.8 -> -10.4)
      endpoints under 25 ps on the estimate: 1297, loss p99.9 17.1, max 20.3 ps (u_event.sum_correlation[0][156]$_DFF_P_/D: 9.8 -> -10.4)

The tie cells' nets (six, up to 512 loads, estimated at up to 3.3 ns)
are constants and left out; their slew is not timed.

What the flow takes from it
---------------------------

- Slew: the routed slew exceeds the estimate more the more loads a net
  has. Among the nets that come near the 320 ps limit (estimated 150 ps
  or more), the worst excess was 16.5% up to 31 loads, 24% at 32 to 39,
  20% at 40 to 47, 37% at 48 to 63 and 52% above, where route-03's slew
  miss ``net10368`` (99 loads, 222 -> 338 ps) lies. So nets are now split
  above 31 loads (``set_max_fanout 31`` at placement, after the tree and
  at global route), and slew and capacitance are repaired with a 20%
  margin after the tree and at global route, which covers the 16.5% with
  room. Long nets of few loads can still exceed it (up to 35% on a
  two-load 64 um net here); a routed miss now fails the repair stage
  with the net named, and is mended before routing.
- Hold: endpoints far from the limit lose up to 17.5 ps, but none of the
  11,215 endpoints within 25 ps of it on the estimate lost more than
  12.8 ps. The hold margin is therefore 15 ps (it was 10). route-04,
  routed with it, lost up to 20.0 ps near the limit and missed hold at
  7 endpoints, so the margin is now 25 ps (runs/route-04).
- Setup reads 17.5 ps better once routed for the median endpoint near
  the limit, and up to 23.7 ps worse for a few; Vt swaps after the route
  repair those, as before.
