rebuild-01: two builds of the same inputs, stage by stage
==========================================================

A rebuild of commit 6cc9624 from an empty build folder on another
machine of this kind gave the records' figures up to placement (113,944
cells, 120,616 placed) and different ones from the clock tree on: 126,522
cells after global route against grt-03's 126,524, a detailed route of
4,789 s against 8,668 s, no routed slew miss against route-03's 25, and
from there other repairs, other ECO rounds and other sign-off results.
This run looks for the first stage that parts and for its cause.

What was run, on this machine (Intel Xeon at 2.00 GHz with AVX-512,
Debian 13, glibc 2.41, OpenROAD 26Q2), on 2026-12-26:

- a fresh clone of 6cc9624 with an empty build folder, ``make grt``
  (synthesis 311 s, floorplan 35 s, power grid 141 s, placement 1,782 s,
  scan 29 s, clock tree 853 s, global route 860 s);
- the clock-tree stage again from the cached build's scan database, and
  the global-route stage again from its clock-tree database, each in a
  folder of its own (``make cts``, ``make grt`` with the earlier stages'
  files and stamps copied);
- the clock-tree stage once more from the same scan database, and the
  placement stage from the same power-grid database, with glibc's
  choice of FMA, AVX2 and AVX-512 code turned off
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX512F,-AVX2,-FMA,-AVX``), which
  makes the process take the math routines that a processor without
  those instructions would run.

Each output was compared with the cached build of the same inputs (the
build folder behind the records synth-02 to grt-03, whose content stamps
equal those of 6cc9624) by ``cmp`` and by scripts/compare_db.py, which
compares instances, masters, places and orientations, net connections,
routed wires and global-route guides.

================== ============================== ==========================
stage              fresh clone, empty folder      same input again
================== ============================== ==========================
synthesis          same bytes                     --
floorplan          same bytes                     --
power grid         same bytes                     --
global placement   same bytes                     --
placement          same bytes; compare_db: same   --
scan               same bytes                     --
clock tree         same bytes                     same bytes; compare_db: same
global route       same bytes                     same bytes; compare_db: same
placement, no FMA  --                             same bytes (2,324 s)
clock tree, no FMA --                             3 cells mirrored otherwise
================== ============================== ==========================

So on one machine every stage repeats exactly, from an empty folder or
from the cached inputs, and the flow's own scripts add no variation: no
stage reads a directory listing, a random seed or an unordered Python
set before the route, and each stage's thread count is pinned (the
Makefile's ``-threads`` and the scripts' ``set_thread_count``, which
wins; config.mk and config.tcl both say 6, drt.tcl and repair.tcl 8).

The variation comes from the tool's arithmetic on another processor.
glibc picks its math routines (exp, log, pow and the rest) at run time by
the instructions the processor has, and those routines do not round
alike in the last bit: a Python loop of two million calls gave another
checksum with the tunable set. With the tunable set, the clock-tree stage
gave the same tree, buffers and repairs, but ``optimize_mirroring`` turned
3 cells of the event unit the other way (u_event._31095_, u_event._54589_
and u_event.rate_plus[90]), which its HPWL evaluation finds equal within
rounding. Any such difference changes every later stage. Placement,
run the same way, gave the same bytes (only slower, 2,324 s against
1,782 s). So the first stage that parts is the clock tree, which is
also where the other machine's counts part (placement repeated the
records' counts, the global route did not); that machine's processor
is not known here, and its databases were not compared.

Nothing in the project causes it, so nothing in the project was changed
for it. The flow is made robust to it instead (grt-04 and the
repair stage): the routed result no longer depends on a lucky route,
because the margins before routing come from a measurement
(runs/estimate-01), the stage before routing fails unless hold, slew and
capacitance are met on the estimate, no wire is added after the full
route, and a routed hold, slew or capacitance miss fails the repair
stage with the net named. The sign-off record of a release is the
run that counts, and names its commit and machine.
