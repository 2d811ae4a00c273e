.. ============================================================================
.. p4_tone_chan_place.rst
.. Placement of the tone-channel partition
.. ============================================================================

==========================
P4: tone_chan, placement
==========================

1 Result
========

With the fixes of P1 to P3, ``make tone_chan-place tone_chan-report
tone_chan-check`` placed the partition with scan inserted. The RTL had
changed since S1, and synthesis now gave 17,095 cells with 1,586 registers
(826,369 um2). The floorplan check passes every group:

::

   note utilization 0.464 of 1870362 um2
   note chain scan_in[0] -> scan_out[0]: 397 flops, clk_core
   note chain scan_in[1] -> scan_out[1]: 397 flops, clk_core
   note chain scan_in[2] -> scan_out[2]: 397 flops, clk_core
   note chain scan_in[3] -> scan_out[3]: 395 flops, clk_core
   PASS tone_chan: size, utilization, macros, keepouts, columns, pins, layers, chains

The table gives the timing in each mode after placement, with placement
parasitics and ideal clocks.

======  ==========  ========  ===============
Mode    Worst (ns)  TNS (ns)  Hold (ns)
======  ==========  ========  ===============
hr      +0.910      0.000     -0.455
lr      +8.011      0.000     -0.455
shift   +25.300     0.000     -0.455
======  ==========  ========  ===============

The placed design has 19,609 instances and 866,942 um2 of cells and SRAMs
(46% of the core). ``scan_en`` reaches the scan flops through a buffer tree
of at most 8 loads a net. Two runs from the floorplan onward gave the same
database (sha1 ``8f43f8ff7b74``). That pair was run before the scan stitcher
was changed to remove the old tie-off drivers of the scan outputs, and the
repeat was not done again after the change.

2 Worst paths
=============

The table gives the worst paths in mode ``hr``. Depth counts the gates on
the path, buffers and inverters included.

====================  ==============================  =======  =====
Start                 End                             Slack    Depth
====================  ==============================  =======  =====
``cfg_tone_freq[3]``  ``u_nco/triple_freq[23]``       +0.910   30
``cfg_tone_freq[3]``  ``u_nco/triple_freq[22]``       +1.008   29
``u_sum0/u_mem``      ``u_sum0/rd_data_q[7]``         +1.086   1
``u_sum1/u_mem``      ``u_sum1/rd_data_q[21]``        +1.086   1
====================  ==============================  =======  =====

The first two paths start at a configuration port with its 3.0 ns input
budget and go without a register into the oscillator's phase adders. They
meet timing now, but their margin will shrink with clock skew and the
partition's pin timing after the tree. Because ``cfg_tone_freq`` changes
only between traces, a register at the port would take these paths off the
budget. This is an RTL change in ``tc_nco`` and was not made here.

The SRAM read path spends about 6.9 ns of the 8.680 ns period in the macro's
clock-to-output with the 5% derate. Repair put one buffer between the
macro's ``B_DOUT`` pins and their capture registers. It is a buffer, not logic,
but the capture register is no longer right at the macro's pin.

3 Not checked
=============

Hold is read with ideal clocks. The SRAM inputs need 0.7 ns of hold at the
slow corner, which hold repair after the clock tree must supply. The clock
tree, routing, the fast corner and the equivalence of the placed netlist to
the RTL were not run. Utilization is 46%, below the planned 53%, because the
partition's cells take less area than planned. The outline was kept, since
the block's outline is set by it.
