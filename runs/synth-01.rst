synth-01: first synthesis at six events
=======================================

The first synthesis of the whole RTL (``make synth``, flow/synth.tcl, ASAP7
SS libraries, ABC for delay at 941 ps) ran with NUM_EVENTS = 6. It took
410 s on six threads. The hierarchy was kept for the unit report and then
flattened.

=================== ======== ======= ============ =========
unit                cells    flops   area (um2)   SLVT
=================== ======== ======= ============ =========
ten engines         70,470   7,880   9,004.9      6,382
event stage         42,006   1,205   5,003.3      7,070
reliability         12,765   219     1,177.1      467
decision buffer     6,875    1,340   878.7        531
sample buffer       3,549    667     444.5        223
the rest            4,050    864     529.9        408
total               139,715  12,175  17,038.4     15,081
=================== ======== ======= ============ =========

SLVT share 10.8%. Each engine was about 7,050 cells and the event stage
with the per-bit minimum about 54,800, or about 9,100 cells an event.

Cause and decision
------------------

The count is 2.8 times the planned 50,000, so the review's finding R12
holds. The engines alone are above the planned share, because the
one-cycle ACS with its modular compares and the register exchange are about
2,600 cells an engine and the branch metrics about 1,700. An event costs
three times the plan's 3,000 cells: eight start positions, two signs, a
four-term correlation of 18-bit terms and a 21-bit increment each.

NUM_EVENTS was set to 4, the smallest value allowed, since every larger
value moves the count further from 50,000 (see synth-02). The planned size
in the specification was corrected to the measured one. Nothing was padded
or cut.
