.. ============================================================================
.. r1_tone_chan_route.rst
.. Partition from placement to GDS and views
.. ============================================================================

=================================
R1: tone_chan, routed to GDS
=================================

1 Result
========

``make tone_chan-final tone_chan-reports tone_chan-views`` took the
partition of run P5 (``OSC_W`` = 8) through the clock tree, timing repair,
global and detailed routing, antenna repair, fill and the GDS merge, and
wrote its LEF and six timing views. Every stage saves its database. All
stages with their reports and views ran in under a minute on 6 threads.

The tree is built from the clock gate. Its leaves hold 7 registers, and the
eight SRAM clock pins, taken off the clock net before the tree, were hung
on the nearest leaf with room. The tree builder reported a latency of 1.072
to 1.120 ns, 47.6 ps of skew and 100.3 ps of slew at the registers, and the
flow's hook reported all eight SRAM clock pins hung on register leaves.

After the tree the constraints were read again with the mean clock arrival,
and repair at the slow and fast corners with a hold margin of 0.1 ns
inserted 201 hold buffers for 161 endpoints. No setup repair was needed.

The table gives the timing of each stage in each mode, setup at the slow
corner and hold at the worse of the two corners.

===========  ======  ==========  ========  ==========  ==========
Stage        Mode    WNS (ns)    TNS (ns)  Hold (ns)   Hold TNS
===========  ======  ==========  ========  ==========  ==========
placement    hr      +0.836      0.000     -0.424      -5.723
placement    lr      +7.937      0.000     -0.424      -5.723
placement    shift   +25.295     0.000     -0.424      -5.726
clock tree   hr      +0.763      0.000     +0.102      0.000
clock tree   lr      +7.864      0.000     +0.102      0.000
clock tree   shift   +25.054     0.000     +0.102      0.000
global route hr      +0.757      0.000     +0.104      0.000
global route lr      +7.858      0.000     +0.104      0.000
global route shift   +25.130     0.000     +0.104      0.000
final        hr      +0.831      0.000     +0.049      0.000
final        lr      +7.932      0.000     +0.049      0.000
final        shift   +25.406     0.000     +0.049      0.000
===========  ======  ==========  ========  ==========  ==========

Placement is read with ideal clocks, the clock tree and global route with
placement and global-route estimates, and the final stage with extracted
parasitics. At the end the arrivals at the registers and SRAM clock pins
spread by 0.177 ns at the slow corner with the 5% derates included, within
the 0.5 ns allowed. The skew report reads about 1.1 ns, because it pairs the
clock gate, which sits at the root, with the registers that it feeds.

The partition's sign-off, run on the final DEF and GDS with ``--only`` and
the groups slack, electrical, placement, macros, grid, routing, antenna,
clocks, corners, parasitics, sdc, constrained and exceptions, passed all of
them, with these figures:

::

   figures: ... period_ns=8.68 setup_slack_ns=0.87458 hold_slack_ns=0.020663

A second sign-off run with ``--only drc,lvs`` on the same files passed
both. The kit's DRC deck with its extra rules took 2,241 s and found no
marker, and LVS passed 10 of 10 items. Both left the SRAMs as the kit's
black boxes, and density was not checked.

2 Routing
=========

Two checks after global routing decide whether detailed routing starts. The
routes are updated once more into a congestion report of their own, and any
congested place stops the flow. Then the worst setup slack on the global
routes must be above -0.1 ns. Both were seen to fail on a bad input
(``make check-route-cases``): every layer cut to a tenth of its tracks, and
a required slack of 5.0 ns. The first case stopped with 12,599 congested
places and the second with a worst setup slack of 0.788 ns, below the 5.0 ns
asked for. The flow's error lines are kept in ``tools/logs/c1_r1_t2.txt``.

The layer adjustments were set in three steps. With 0.65 on Metal2 and 0.50
on Metal3, the route at ``OSC_W`` = 10 ended with three gcell edges over the
adjusted capacity, at the mouths of the pin windows where the SRAMs'
keep-outs meet the logic. The router noted that real tracks remained and
went on, so the overflow check was added. The router's lines for this run
are kept with the tool files. With 0.50 and 0.40 that route was
clean, but a later synthesis at ``OSC_W`` = 8 left one edge over at the
east mouth of the north window, and the check stopped the flow on that one
congested place.

The table gives the three settings. Metal4 and Metal5 kept 0.15 in all.

==============  ===========  ===========  =================  ====================
Metal2, Metal3  ``OSC_W``    Overflow     Router violations  Final hr setup, hold
==============  ===========  ===========  =================  ====================
0.65, 0.50      10           3 edges      0                  +0.959, +0.011
0.50, 0.40      10           0            0                  +0.968, +0.065
0.50, 0.40      8            1 edge       not routed         .
0.50, 0.30      8            0            0                  +0.831, +0.049
==============  ===========  ===========  =================  ====================

Antenna repair after global routing, with a margin of 30%, found no
violation. After detailed routing the antenna check found 27 nets, which the
flow's repair and a second detailed route cleared, and the router ended with
no violation. The final layout has 15,700 standard cells (227,243 um2), 258
clock buffers, 97 port diodes and 185,884 fill cells, and 54.6% of the core
is taken by cells and SRAMs.

3 Views and repeats
===================

The views are one LEF and a timing view for each of ``hr``, ``lr`` and
``shift`` at the slow and fast corner, each written in a session with its
own corner only and from the constraints without ``set_driving_cell``. The
clock-to-output of ``amp_valid`` at the smallest load is 1.370 ns in the
slow view and 0.588 ns in the fast view.

Three runs from the floorplan to the final layout gave the same databases
of every stage and the same DEF, byte for byte. Their GDS files differ only
in the date stamps of the library and cell headers, and ``strmcmp`` finds
their contents equal.

4 Not checked
=============

The final netlist is proved equal to the RTL with ``scan_en`` held at 0
(``make tone_chan-equiv``), so shift mode is covered by timing alone.
Sign-off's own equivalence and RTL checks fail until the scan ports and the
scan enable are declared as inserted, which the configuration does not do
yet. The grid was not analysed for IR drop and no power was computed.

The flow's worst hold endpoints are the SRAM address pins, at +0.049 ns
(``u_sum3/u_mem/B_ADDR[7]``, with 0.798 ns required at the pin). Sign-off
reads 0.021 ns of hold, and read 0.004 ns on the layout of the 0.40
setting, because it reads hold with the extraction's minimum RC, 0.88 times
the nominal, which the flow does not. The repair margin was kept at the
0.1 ns given for the SRAM inputs, so the hold margin at sign-off stays
thin. The top's clock latency into the partition was not yet checked
against the partition's hold.
