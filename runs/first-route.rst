First clock tree and route
==========================

The placed trial database was taken through the clock tree, routing and
extraction with the first versions of the later stages. It showed that the
clock targets hold with the plan's buffers and that the remaining faults lie
in the macro placement.

==========================  ==========  ==============  ========  ========
Stage                       Insertion   Skew slow/fast  Setup     Hold
==========================  ==========  ==============  ========  ========
Clock tree (estimate)       272 ps      20 / 18 ps      +18.3 ps  +15.0 ps
Global route, repaired                                  +21.5 ps  +14.6 ps
Final, extracted            282 ps      38 / 30 ps      -4.1 ps   -2.7 ps
==========================  ==========  ==============  ========  ========

The tree builder added 4,213 hold buffers. The first tree came in at 272 ps
against the plan's estimate of about 300 ps plus 45 ps, so the planned
remedies (SLVT clock buffers, a wider trunk) were not needed.

Disconnecting the macros' clock pins before the tree and hanging them on the
register tree afterwards was tried on the trial database. It left the macros
up to 80 ps late (82 ps of skew) and hold failing by 73 ps. With the pins left
on the tree, each macro gets its own leaf balanced with the registers (macros
at 244 to 257 ps against a 260 ps mean), and the stage keeps them connected.

Detailed routing ended with 7 violations. Five are M4 spacing between the
stacked line-buffer macros, which abutted with a gap of about 0.03 um, and
two are signal wires against the M4 edge of the candidate banks. Both come
from the macro placement, not from the router. The fix spaces the line-buffer
macros and adds routing keep-outs at the candidate banks.
