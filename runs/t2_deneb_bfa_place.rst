.. ============================================================================
.. t2_deneb_bfa_place.rst
.. First placement of the block from its own RTL
.. ============================================================================

==================================
T2: deneb_bfa, placement from RTL
==================================

1 Result
========

With the top's RTL in the working tree, ``make deneb_bfa-place
deneb_bfa-report deneb_bfa-check`` synthesized the block with ``tone_chan``
as a box from the partition's views of run R1, and placed it in the 5:1
strip with the partitions of run P5, at ``OSC_W`` = 8. Synthesis gave 21,601
cells with 5,764 registers, of which 8 are the four partitions and four SRAMs. The planned
count is 14,000, and the count was not changed to meet it. Synthesis
estimated from its own model of the layout that its tightest clock, of
8.00 ns, is met with 0.13 ns to spare.

The floorplan check passes every group, with the north band grown by the
rows that the partitions gave up:

::

   note utilization 0.243 of 4697859 um2
   note north band 404.5 um
   note chain scan_in[16] -> scan_out[16]: 685 flops, u_clkmux\/u_test_mux\/u_cell
   note chain scan_in[22] -> scan_out[22]: 63 flops, clk_sys
   note chain scan_in[25] -> scan_out[25]: 528 flops, ring_clk
   PASS deneb_bfa: size, utilization, macros, keepouts, columns, pins, layers, chains

The band above is measured from the die's edge. Inside the core it is
396.90 um.

The table gives the timing after placement at the slow corner, with
placement parasitics and ideal clocks. Hold is read before the tree and hold
repair, and its worst paths run into the loop column's SRAMs.

======  ==========  ========  ==========  ==========
Mode    WNS (ns)    TNS (ns)  Hold (ns)   Hold TNS
======  ==========  ========  ==========  ==========
hr      +0.244      0.000     -0.413      -7.232
lr      +2.136      0.000     -0.413      -7.232
shift   +0.202      0.000     -0.413      -7.232
======  ==========  ========  ==========  ==========

Global placement ended at an overflow of 0.0995, and detailed placement
left 26,494 standard cells with 538,567 um2. The placed netlist was proved
equal to the RTL with scan held off and the partitions and SRAMs compared at
their pins (``make deneb_bfa-equiv EQUIV_STAGE=3_5_place_dp``). The same
job on a copy of that netlist with its first NAND2 made a NOR2 ended
NOT-EQUIVALENT (exit 1). That copy was checked once by hand and is not a
make target.

2 Design checks
===============

The checks after global placement stopped the first run in mode ``hr``,
with four input ports without an input delay and one unconstrained
endpoint. The ports were ``core_rst_n``, ``sys_rst_n``, ``ring_rst_n`` and
``scan_clk``, and the endpoint was the first stage of the ring's
synchronizer of the ring reset. The resets and that endpoint are timed by the
constraints' ``set_max_delay`` of 8.0 ns from the reset ports, so the check
now passes a port or endpoint when every path through it is timed by an
exception, and lists it as such. ``scan_clk`` has no clock in modes ``hr``
and ``lr`` and reaches only the test mux, which ``test_mode`` holds on the
functional clock. It is waived by name in the block's configuration, with
that reason. In mode ``shift`` the check listed seven endpoints, all timed by
the reset exceptions. The checks then passed in all three modes.

3 Not checked
=============

The RTL of the top was still changing while this run was made, and its
figures describe the files of that moment. The clock tree, routing, the fast
corner's hold and the block's own sign-off were not run. The equivalence
proof holds ``scan_en`` at 0 and, with several clocks, leaves the checker's
control rule off, so glitches on clocks and resets are not looked for. The
reference has one finding of an x constant, which the proof had to match for
every value. Whether the block's budgets match the partition's was not
judged.
