.. ============================================================================
.. p1_tone_chan_grid.rst
.. Partition power grid without Metal5 over the logic
.. ============================================================================

=====================================
P1: tone_chan, Metal5 straps removed
=====================================

1 Cause
=======

The first grid had Metal5 straps over the whole core as well as over the
SRAMs. The grid generator stopped with an error, because a channel of
Metal1 rails across the core (at y = 241.7 to 257.3 um) was left without a
VDD connection and could not be repaired. The generator's lines are kept in
``tools/logs/p1_p2_p3_s1_t1.txt``.

Metal5 runs east and west like the Metal1 rails, so it never crosses them.
Its VDD and VSS straps sat across the via stacks from the rails to the
TopMetal1 straps, and rows under them had no connection.

2 Fix
=====

Metal5 straps were kept only in the SRAM grid, where they must cross the
SRAMs' Metal4 supply pins. The rails join TopMetal1 directly.

=====================  ==================  ==================
Item                   Before              After
=====================  ==================  ==================
Metal5 straps          core and SRAMs      SRAMs only
grid step              stopped             passes
=====================  ==================  ==================

3 Not checked
=============

The grid was not analyzed for IR drop, and ``check_power_grid`` was not run.
