synth-02: synthesis at four events
==================================

The same flow with NUM_EVENTS = 4 and the event stage pipelined in five
stages (``make synth`` at commit b3290eb).

=================== ======== ======= ============ =========
unit                cells    flops   area (um2)   SLVT
=================== ======== ======= ============ =========
ten engines         59,321   7,960   8,061.3      3,956
event stage         32,249   1,849   3,792.8      2,505
reliability         7,974    358     915.6        765
decision buffer     6,890    1,340   879.5        525
sample buffer       3,542    667     444.1        224
the rest            3,755    798     497.1        412
total               113,731  12,972  14,590.4     8,387
=================== ======== ======= ============ =========

SLVT share 7.4%, well under the 35% limit, which leaves room for the Vt
swaps of the later timing ECO. The 14 macros add 3,210.5 um2.

The count at four events is the one nearest 50,000 that the plan allows.
Synthesized on its own, the event stage with the reliability unit counts
34,481 cells at four events, 48,149 at six and 62,147 at eight, about 6,900
cells an event, so the choice does not depend on how the rest is mapped.

Not checked in this run: timing (see the placement records).
