power-01: idle-power figures against the sign-off power
=======================================================

The idle-power script reported 71.58 mW of standard-cell power in the
sustained window of ``+test=workload`` on the route-01 database, while the
sign-off power check of signoff-01 reported 171.7 mW for the same window.
Both were split by group and by internal, switching and leakage power, the
script's from a per-instance dump of its own OpenSTA session and the
sign-off's from its instance table. The database, netlist and SPEF were the
same files, and both use OpenSTA at TT on a zero-delay gate-level
simulation of the window from 445.41 to 1386.21 ns.

================================ ============= ============= ==========
sustained window, TT (mW)        sign-off      own script    difference
================================ ============= ============= ==========
clock buffers and clock gates    18.870        18.868        -0.002
sequential (with clock pins)     22.743        22.742        -0.001
combinational                    30.042        29.974        -0.068
standard cells                   71.655        71.584        -0.071
macros, Liberty                  79.006        78.794        -0.212
macros, 1.5 mW each (limits)     21.000        not counted   --
total                            171.661       150.378       --
================================ ============= ============= ==========

So the two agree on the standard cells to 0.1%. The gap is bookkeeping.
The sign-off total holds 79.0 mW of Liberty power for the 14 banks and the
21 mW that the limits add for them, and the script, which measures the
standard cells only, leaves both out. The earlier reading that 150 mW of
the sign-off figure was standard-cell power took the 21 mW as the whole
macro share.

The remaining 0.28 mW is the banks' ``rdata_out`` pins, which OpenSTA's VCD
reader does not annotate (14 x 64 outputs and the 1,344 gate inputs that
they feed). The sign-off sets their activity pin by pin. The script's
annotation count used to say 100% because it came from the VCD reader. It
is now counted from the activity origin of every connected cell pin and
reads 98.7%, above the script's 95% floor.

The script now prints the split by group for both windows and a sustained
total counted as the sign-off counts it, with the banks' stated power read
from signoff/mlsd.limits.toml. On the route-01 copies::

    idle_power PASS: idle 8.974 mW is 12.5% of sustained 71.583 mW

=========== ===================== ============= ============ =========
window      ns                    cells (mW)    banks (mW)   annotated
=========== ===================== ============= ============ =========
sustained   445.410 to 1386.210   71.583        78.794       98.7%
idle        2301.530 to 2693.530  8.974         78.662       98.7%
=========== ===================== ============= ============ =========

The sustained total as the sign-off counts it is 150.377 + 21.0 =
171.377 mW against its 171.661 mW. The negative target still fails, with
the clock gates held open (idle 44.288 mW, 61.9% of sustained).
