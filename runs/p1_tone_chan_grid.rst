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
SRAMs. The grid generator stopped:

::

   [WARNING PDN-0178] Remaining channel (2.4000, 241.7000) - (1453.4400, 257.2600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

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
grid step              PDN-0179            passes
=====================  ==================  ==================

3 Not checked
=============

The grid was not analyzed for IR drop, and ``check_power_grid`` was not run.
