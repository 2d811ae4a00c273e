.. ============================================================================
.. b2_release20.rst
.. Cells and power of release 2.0 against release 1.1
.. ============================================================================

===================================================
B2: cells and power of release 2.0 against 1.1
===================================================

1 Run
=====

Run B2 measured the layouts of run L11 (release 2.0) with the same script
as run B1 (``scripts/area_power.py``), from the build and from the
sign-off runs that wrote the record: the partition's release run and the
block's run with the power and levels checks::

   make area-power AREA_BUILD=build AREA_RUN=<block run>

The tables set its figures against B1's of release 1.1. The clock-pin
estimate of the script assumes every clock running, so it is left out
here: it does not see the gates.

2 Cells
=======

The table gives the top's cells at synthesis by unit.

=====================  =========  =========  ===================================
Unit                   1.1        2.0        Change
=====================  =========  =========  ===================================
u_ring/chain           3,393      2,560      load muxes of hold gone, 2 of 3 left
u_ring/cfg_held        2,327      721        load muxes gone
u_ring/cfg_stage       2,337      706        load muxes gone
u_ring/cfg_work        2,376      815        load muxes gone
u_ring/status_copy     224        66         load muxes gone
u_ring/status_hold     223        66         load muxes gone
u_fifo                 2,058      741        write muxes of the entries gone
other units            6,604      8,579      gate cells, synthesis differences
Total                  21,542     14,254
=====================  =========  =========  ===================================

The other units grew by the 22 gates and by synthesis choosing otherwise
around the removed muxes (the script attributes a cell to the deepest unit
that every register it loads belongs to). The table gives the placed cells
of the top by class, as sign-off counts them.

===========================  ======  ======
Class                        1.1     2.0
===========================  ======  ======
synthesis logic              14,006  7,792
synthesis registers (scan)   5,764   5,764
timing repair buffers        4,716   3,383
clock tree buffers           1,909   911
gate copies and buffers      .       1,176
tie cells                    1,575   1,547
design repair buffers        591     285
diodes                       623     626
hold cells                   457     396
spare cells                  200     184
port buffers                 135     141
trunk, delay cells, other    11      33
placed cells                 29,987  22,238
===========================  ======  ======

3 Power
=======

The table gives the block's power at the sign-off workload, in mW.

===============================  ========  ========
Part                             1.1       2.0
===============================  ========  ========
top's own cells                  36.789    24.310
4 partitions (partition runs)    101.142   100.758
block                            137.931   125.068
===============================  ========  ========

The table gives the top's own power by unit, with each unit's share of
the clock tree's leaves.

=============================  ======  ======
Unit (mW)                      1.1     2.0
=============================  ======  ======
u_ring/cfg_stage               4.470   0.021
u_ring/cfg_work                4.423   0.016
u_ring/status_hold             0.424   0.026
u_ring/chain                   1.172   0.790
u_ring/cfg_held                1.011   0.098
u_ring/status_copy             0.097   0.049
u_fifo                         3.414   0.725
u_fll_pi                       4.441   4.438
u_adc_in                       2.760   2.898
u_fll_state (SRAMs 1.264)      2.699   2.741
u_fll_div                      2.195   2.083
u_fll_pair                     2.041   2.026
u_seq                          1.552   1.594
clock tree above the leaves    3.593   3.825
clock mux and gate copies      0.007   0.750
other units                    1.990   2.236
top's own cells                36.789  24.310
=============================  ======  ======

The table gives the same by clock domain.

==========  ======  ======
Domain      1.1     2.0
==========  ======  ======
clk_core    33.429  22.239
ring_clk    2.632   1.406
clk_sys     0.660   0.582
clk_hr      0.047   0.053
clk_lr      0.021   0.021
==========  ======  ======

The banks' registers no longer see a clock edge between updates, which
takes 9.3 mW off ``clk_core`` in the ring and 2.7 mW in the FIFO. The
577 gate copies and their buffers take 0.75 mW, and the tree above the
leaves 0.23 mW more, since each copy is one more sink.

4 What was not measured
=======================

The partition's power is split by kind of cell only. Per-unit figures of
the top hold each unit's share of the leaves; the gate copies are listed
apart. The activity comes from the bench's workload run without cell
delays, so glitch power is left out, as in sign-off.
