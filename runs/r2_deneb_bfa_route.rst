.. ============================================================================
.. r2_deneb_bfa_route.rst
.. Block clock trunk, routing and GDS
.. ============================================================================

============================================
R2: deneb_bfa, clock trunk, routed to GDS
============================================

1 Result
========

``make deneb_bfa-final deneb_bfa-reports deneb_bfa-views`` took the block
from synthesis through the designed clock tree, routing up to TopMetal1,
antenna repair, fill and the GDS merge with the partitions' GDS, at
``OSC_W`` = 8 and with the partition of run R1. The partition's views and
GDS were read as they were, and its layout was not run again. The whole
block took under three minutes on 6 threads.

The table gives the timing of each stage in each mode, setup at the slow
corner and hold at the worse of the two corners.

===========  ======  ==========  ========  ==========  ==========
Stage        Mode    WNS (ns)    TNS (ns)  Hold (ns)   Hold TNS
===========  ======  ==========  ========  ==========  ==========
placement    hr      +0.217      0.000     -0.417      -7.095
placement    lr      +2.138      0.000     -0.417      -7.095
placement    shift   +0.181      0.000     -0.417      -7.095
clock tree   hr      +0.983      0.000     +0.100      0.000
clock tree   lr      +1.896      0.000     +0.100      0.000
clock tree   shift   +1.524      0.000     +0.046      0.000
global route hr      +0.943      0.000     +0.094      0.000
global route lr      +2.181      0.000     +0.098      0.000
global route shift   +1.283      0.000     +0.045      0.000
final        hr      +0.951      0.000     +0.046      0.000
final        lr      +2.193      0.000     +0.046      0.000
final        shift   +1.530      0.000     +0.002      0.000
===========  ======  ==========  ========  ==========  ==========

The final global route had no overflow, and detailed routing ended with no
violation and no antenna violation. The final layout holds 28,378 cells
besides fill, among them the four partitions, the four SRAMs and 625
antenna diodes, two of which antenna repair added. The standard cells take
about 562,000 um2, and cells, partitions and SRAMs take 67% of the core. The final netlist was proved
equal to the RTL with ``scan_en`` held at 0 and the partitions and SRAMs
compared at their pins (``make deneb_bfa-equiv``).

2 Clock tree
============

The clock mux, with its handshake flops, is placed in the top rows beside
``clk_hr`` and ``clk_lr``. The test NAND pair drives a single
``sg13g2_buf_4``, the buffer whose input capacitance comes nearest that of a
NAND input, so every NAND of the mux sees a like load. Five
``sg13g2_buf_16`` carry ``clk_core`` along the north band to a hub in the
middle of the strip, on Metal5 with twice the width and spacing. The tree
builder grows the branches from the hub to every register, starts the
partitions' clock pins early by the insertion delay of their views, and
leaves the trunk as it is. The SRAM clock pins are hung on register leaves
afterwards, as in the partition.

The tree alone gave a mean insertion of 3.25 ns at the block's registers,
below the window of 4.3 to 5.1 ns. The flow puts delay cells behind the
root buffer until the mean comes within 0.05 ns of 4.95 ns, which took two
``sg13g2_dlygate4sd3_1``, one ``sg13g2_dlygate4sd1_1`` and one
``sg13g2_buf_2``. A target below the tree's own insertion stops the flow
(``make check-case-insertion``).

The clock report of ``make netlist-checks`` on the routed block, with the
extracted parasitics of both levels:

::

   mode    corner   sinks          insertion (ns)       skew  partition skew  port offset
   hr      slow     10141          4.419 to 4.993      0.574           0.077        0.075
   hr      fast     10141          1.947 to 2.204      0.257           0.039        0.020
   lr      slow     10141          4.458 to 5.032      0.574           0.077        0.075
   lr      fast     10141          1.966 to 2.223      0.257           0.039        0.020
   CLOCKS PASS

The partitions' registers arrive up to 0.41 ns before the mean of the
block's own, which sets the skew. The scan shift simulation passed all 26
chains of both levels. The clock switch simulation passed all 18 runs on the final
layout (three corners, six offsets), with a shortest ``clk_core`` phase of
4.331 ns. Earlier layouts of this run each failed one, as section 6
describes.

3 Scan chains
=============

The crossings check of sign-off failed on the placed block of run T2,
because the ``clk_sys`` chain left through the middle stage of a FIFO
pointer synchronizer. The chains were cut wherever the serpentine order
reached the chain's share of flops. Stitching now takes the stages of each
synchronizer, from its first stage through every flop that its Q alone
feeds, as one unit in the order, so that they stay consecutive and in order
and a chain is cut only between units. A unit is every run of flops that
each feed the next alone, because the FIFO's foreign-reset synchronizers
take their data through logic and were first missed. In the final layout
all 32 stages that are not last feed only the next stage. With that,
``signoff run signoff/deneb_bfa.toml --only crossings`` passed all 15 items
on the routed block. Every chain ends on a last stage or on a flop outside
a synchronizer (``u_fifo/g_ptr_sync[1].u_sync_wr/stage[2]`` for
``scan_out[22]``).

4 Routing
=========

With the partition's layer adjustments (0.50 on Metal2, 0.30 on Metal3),
the check after global routing stopped the flow on three gcell edges. One
lay at the mouth of the north window of ``u_tone1`` and two right below the
pin edges of the loop column's northern SRAMs, on Metal2. The table gives
the settings that were tried. Layers above Metal3 kept 0.15.

==============  ===========  ==============================
Metal2, Metal3  Overflow     Worst setup at global route
==============  ===========  ==============================
0.50, 0.30      3 edges      not reached
0.40, 0.25      2 edges      not reached
0.30, 0.25      0            +0.946 ns
==============  ===========  ==============================

A diode is placed outside each of the 388 partition inputs and beside each
of the 144 gates that partition outputs drive, and 91 at the block's own
inputs. Clock nets above the leaves route on Metal4 and Metal5. The router
wrote 790 um of the trunk's wire next to pins in the default width.

Sign-off's electrical check failed the first routed block, because setup
repair after the tree had taken the port buffers off ``adc_data[0]``,
``adc_data[18]`` and ``adc_data[34]``, which then met their capture
registers directly. Repair was first barred from taking out any buffer,
but the placement that followed overflowed global routing in the channel
between the loop column and ``u_tone2`` (8 gcell edges, and 3 with the upper
layers at 0.10), and was dropped. Instead, before global routing, every
data input that meets anything but a buffer or delay cell gets a buffer,
kept from later repair. In the final layout that restored ``adc_data[1]``,
``adc_data[4]`` and ``scan_in[22]`` to ``scan_in[25]``.

The flow times mode ``hr``, where ``scan_en`` holds the scan data pins off.
The first routed block missed hold by 20 ps in mode ``shift`` from
``scan_in[16]`` to the first flop of its chain, so hold is now also repaired
with the shift constraints after the tree, with the same 0.1 ns margin.

The routed layout is shown below.

.. image:: ../doc/images/deneb_bfa_routed.png

The router's and the flow's lines of this run are kept in
``tools/logs/r2.txt``.

The final stitching moved the upper clock nets' vertical steps into one
gcell below the NW loop SRAM, one track over, which no layer adjustment
cured. Those nets may now also use TopMetal1, and global routing was clean.

5 Views
=======

The partition's typical views were written for each mode, one session a
corner, and the block's views for each mode and corner. The block's
sign-off configuration takes the partition's ``hr`` views at the slow,
typical and fast corners and the partition's GDS.

``make handoff`` collected both levels in ``build/handoff/``, with the
SPEF of each corner from the levels' sign-off runs (the partition's from
its full run, named with ``SIGNOFF_RUN_tone_chan``). Without a sign-off run
the target stops with a message naming the missing parasitics. The block's
typical views hold 244 timing arcs against 308 in its slow and fast views,
mostly fewer setup, hold and clock-to-output arcs of ``clk_hr``. The cause
was not looked into.

6 Sign-off
==========

``signoff run signoff/deneb_bfa.toml --out build/signoff/deneb_bfa`` on the
final layout ended SIGNOFF FAIL, with 28 checks passed. It reports setup
slack +0.971 ns and hold +0.051 ns. The failing items are:

* drc: rule NW.b1 (p-well width between n-wells of different nets), 60
  markers along x = 3,738.89 um, the west edge of the loop column's eastern
  SRAMs, where cells stand 2 um from the SRAM.
* levels: the partition's full run says FAIL (its mutant and record checks).
* record: ``runs/signoff.csv`` has no row for ``deneb_bfa``.

The kit's extra DRC rules were left out, and density was not checked.

7 Not checked
=============

The clock report after the tree, on the router's placement estimate, read
arrivals of about 10^8 ns, because that estimate carries capacitances far
too large, so the tree was judged on the routed block only. The scan shift
and clock switch simulations of the tree alone ran with the SDF that
``scripts/write_sdf.tcl`` estimates itself.

The clock switch simulation fails one run on every layout of this run, at
a different corner and offset each time: slow at 5700 ps on the final
layout before the last stitching change, fast at 1300 ps after the tree,
and fast at 4100 ps on the first routed layout. The final layout passed all
18. In each, a setup check
at the first stage of a source synchronizer of the mux
(``u_clkmux/u_sync_lr/stage[0]`` or ``u_sync_hr/stage[0]``) failed, the
cell model made that flop's output unknown, and the unknown passed the
second stage and the enable flop into ``clk_core``. Such a miss is normal
for a synchronizer's first stage, which silicon settles to 0 or 1 within
the second stage's cycle, so the failures come from the bench and not from
the layout. The bench still counts them, and the check fails until its
first stages are modelled as settling.

The equivalence proof holds ``scan_en`` at 0 and leaves the checker's
control rule off, so shift mode and glitches on clocks and resets rest on
the simulations and on timing. The flow did not analyse the grid for IR
drop.
