eco-10: OpenROAD's detailed router on a round's whole database (probe)
=====================================================================

The first of the three ways that the ECO rounds' changed nets may be
routed against their real neighbours: write the round's database, then
run ``detailed_route`` on it in a fresh session that loads only that
database, with no timer and no parasitics, at a pinned thread count.
repair-01 had tried the router only inside the repair session, with the
timer and two corners of parasitics loaded, where it did not fit.

Input: round 2's placed database of release 1.0's ECO revision
(build/mlsd_eco/round2_placed.odb, 50 changed nets without wires), a
copy in a scratch folder; the make flow was not run. Nineteen of the
round's new nets had no global route, since that round's session never
ended its incremental global route, so the probe ran ``global_route``
first (it reported 18 s). The rounds now end it before writing their
database, which stores the changed nets' guides (eco/round2.tcl,
eco/round3.tcl). Memory was watched by a guard that would have stopped
the probe below 3 GB free.

Three runs, beside other work:

======== ======= =========================== ===========================================
run      threads first iteration              end
======== ======= =========================== ===========================================
1        4       10% at 7.2 min, 15.7 GB;    stopped by hand at about 21% (memory beside
                 20% at 14.9 min, 29.5 GB    two other runs)
2        8       10% at 2.6 min, 16.9 GB;    DRT-1231 at about 45%, 29 min after start:
                 20% at 5.9, 31.2 GB; 30%    ``Pin u_event.step_samples[22]$_DFF_P_/SE
                 at 9.7, 38.2 GB, 199        does not have access point``; peak resident
                 violations; 40% at 14.7,    40.1 GB
                 38.3 GB
3        8       --                           stopped by hand during pin access, to free
                                              the memory for route-04
======== ======= =========================== ===========================================

What it shows:

- The router keeps the existing wires and runs its first iteration over
  the whole die, as repair-06 read in its source. Its memory rose by
  about 14 GB for each tenth of the die up to a quarter and then stayed
  near 38 GB: it frees a batch's workers when the batch ends. The peak
  of 40.1 GB equals a full detailed route of the block (38.7 to
  39.5 GB), so the route fits when nothing else large runs beside it.
- Pin access takes 9 to 20 minutes (eight and four threads) before the
  route starts, and the first iteration about half an hour at eight
  threads. How many further iterations it needs, and whether it ends
  with no violation, was not reached.
- DRT-1231 stopped it on the scan-enable pin of a flop that the round
  did not touch (its net, ``net13636``, is a branch of the scan-enable
  tree), the stop that the sign-off guide describes for ECO routes on a
  routed block. flow/eco_route.tcl therefore takes out the wires of the
  net that DRT-1231 names and routes again, up to four times; run 3 was
  that retry and was stopped before it began routing.

Next: run flow/eco_route.tcl as the rounds' make stage on the new base,
and judge it by the routing check and the DRC deck of ``signoff run
signoff/mlsd_eco.toml``. If it does not end clean, the next way is the
strip router of repair-06 as a stage (flow/strip_route.py), and after it
a full detailed route of the round's database (MLSD_ROUTE_FULL=1 in
flow/eco_route.tcl) with a last round of Vt swaps.
