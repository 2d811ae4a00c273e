.. ============================================================================
.. p2_tone_chan_pins.rst
.. Partition pins on two layers
.. ============================================================================

==============================
P2: tone_chan, pins on Metal4
==============================

1 Cause
=======

The 124 signal pins of the north window did not fit on one layer. The pin
placer found only 91 places for them and stopped with an error. Its lines
are kept in ``tools/logs/p1_p2_p3_s1_t1.txt``.

The window is 80 um wide, and the pin placer takes every second Metal2
track (0.42 um pitch), which gives 91 places.

2 Fix
=====

Pins on the north and south edges may use Metal2 and Metal4
(``IO_PLACER_V``). The window was kept at 80 um, because it is set by the
SRAMs and widening it would widen the block.

=====================  ==================  ==================
Item                   Before              After
=====================  ==================  ==================
pin layers (N and S)   Metal2              Metal2, Metal4
places in the window   91                  182
pin step               stopped             passes
=====================  ==================  ==================
