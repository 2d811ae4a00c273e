.. ============================================================================
.. t1_deneb_bfa_trial.rst
.. Floorplan trial of the block with a stand-in netlist
.. ============================================================================

==================================
T1: deneb_bfa, floorplan trial
==================================

1 Purpose
=========

The top's RTL was not complete, so the block's floorplan, grid, pins and
scan scripts were run on a stand-in netlist. It had the block's ports, the
real clock mux and reset synchronizers, the four partitions as black boxes
with the views of P4, four SRAM wrappers, and registers in ``clk_core``,
``clk_sys`` and ``ring_clk``. The stand-in is not part of the repository.

2 Result
========

Every layout step ran. The floorplan check passes on the placed stand-in:

::

   note utilization 0.226 of 3289072 um2
   note north band 162.5 um
   note chain scan_in[16] -> scan_out[16]: 137 flops, u_clkmux\/u_test_mux\/u_cell
   note chain scan_in[20] -> scan_out[20]: 98 flops, clk_sys
   note chain scan_in[21] -> scan_out[21]: 159 flops, ring_clk

Six flops of the clock mux's enables were kept out of the chains. The grid
generator warned that no TopVia2 fits where the TopMetal2 straps overlap the
ends of the partitions' TopMetal1 pins by 0.1 um. Those slivers need no
via.

3 Constraint mismatch
=====================

The block's constraints could not be read on this netlist, because the
generated clock named no existing pin (``tools/logs/p1_p2_p3_s1_t1.txt``).
They define ``clk_core`` on ``u_clkmux/u_test_mux/u_cell/X``, the output of
a mux cell. The RTL builds the test mux from NAND gates
(``bfa_clock_nand2 u_test_mux``), whose output pin is ``Y``. The trial used a
copy of the constraints with ``Y``. The constraints or the RTL must change
before the top can be placed from committed files.

4 Not checked
=============

No timing of this run describes the design. The top's real cell count,
placement and worst paths are open.
