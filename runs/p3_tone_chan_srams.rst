.. ============================================================================
.. p3_tone_chan_srams.rst
.. Exact SRAM placement in the partition
.. ============================================================================

=================================
P3: tone_chan, SRAMs placed exact
=================================

1 Cause
=======

The SRAMs were first placed with ``place_macro``, which moves a macro to line
its pins up with the routing tracks. The placer reported the new outlines
of ``u_accum/u_sum0`` at x = 2.720 um and of ``u_accum/u_sum1`` ending at
x = 1,453.450 um (``tools/logs/p1_p2_p3_s1_t1.txt``).

The western SRAMs moved 0.32 um east and the eastern ones ended 10 nm past
the core (1,453.44 um). Only 7 of 372 pins lie on a track in any position,
so the move gained nothing.

2 Fix
=====

The floorplan script sets each SRAM's orientation and location directly.

=====================  ==================  ==================
Item                   Before              After
=====================  ==================  ==================
west SRAMs, x          2.72 um             2.40 um
east SRAMs, right      1,453.45 um         1,453.44 um
north pin window       79.75 um            80.06 um
=====================  ==================  ==================
