.. ============================================================================
.. runs.rst
.. Layout runs of Deneb-BFA that decided something
.. ============================================================================

==============
Deneb-BFA Runs
==============

1 Summary
=========

Each run below changed the flow or fixed a figure of the design. Slacks are
in ns at the slow corner in mode ``hr`` (``clk_core`` at 8.680 ns, 5%
derates, 0.261 ns setup uncertainty), with placement parasitics and ideal
clocks. Hold is read before the clock tree and hold repair, so a negative
value there is expected. Overflow is that of the last global placement. No
run has been routed, so there is no DRC count yet.

The table lists the runs. Each has a record of its own, titled by its run.

=====  =========  ===========  ========  ======  ======  ========  =====  ===========
Run    Level      Stage        WNS       TNS     Hold    Overflow  DRC    Area (um2)
=====  =========  ===========  ========  ======  ======  ========  =====  ===========
S1     tone_chan  synthesis    -1.452    -55.93  .       .         .      822,068
P1     tone_chan  power grid   .         .       .       .         .      .
P2     tone_chan  pins         .         .       .       .         .      .
P3     tone_chan  SRAM places  .         .       .       .         .      .
P4     tone_chan  placement    +0.910    0.000   -0.455  0.0987    .      866,942
T1     deneb_bfa  placement    .         .       .       0.0979    .      .
=====  =========  ===========  ========  ======  ======  ========  =====  ===========

A dot marks a figure that the run did not reach or that is not meaningful.
S1's slacks come from the synthesis estimate without wires. T1 placed a
stand-in netlist of the top, so none of its timing describes the design.

2 Cell counts
=============

The counts below are those of the first synthesis of each level, before
scan insertion and placement repair.

=========  ======  =========  ==========  =========================  ======
Level      Run     Cells      Registers   Area (um2)                 Plan
=========  ======  =========  ==========  =========================  ======
tone_chan  S1      17,219     1,454       822,068 (SRAM 602,600)     17,000
deneb_bfa  .       .          .           .                          14,000
=========  ======  =========  ==========  =========================  ======

The top was not synthesized, because its RTL (``deneb_bfa`` and ``bfa_seq``)
was not yet in the repository.
