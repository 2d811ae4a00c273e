.. ============================================================================
.. integration.rst
.. Notes for integrating Deneb-BFA into the chip
.. ============================================================================

=============================
Deneb-BFA Integration Notes
=============================

1 Block
=======

Deneb-BFA is delivered as a hard block ``deneb_bfa`` for IHP SG13G2, a strip
of about 7.40 mm by 1.48 mm placed between the ADC interface on its north
side and the sensing controller on its south side. It contains four hardened
copies of the partition ``tone_chan``. Its function, ports and registers are
given in *Deneb-BFA Specification* and *Deneb-BFA Interface*, and its
constraints in *Deneb-BFA Constraints*.

2 Views
=======

The hand-off views below are built by ``make handoff`` into
``build/handoff/``. None of them is kept in the repository, since every one
is rebuilt from the sources.

====================  ==============================================  =====================
View                  Content                                         Level
====================  ==============================================  =====================
GDS                   layout, partitions merged                       block, partition
LEF                   abstract with pins and obstructions             block, partition
Liberty               timing views, one per mode and corner           block, partition
Verilog               final netlist with the antenna diodes           block, partition
SPEF                  extracted parasitics, one per corner            block, partition
SDC                   constraints of modes ``hr``, ``lr``, ``shift``  block, partition
====================  ==============================================  =====================

Each timing view is written in a session with one corner loaded and from
constraints without the slow library's driving cells, so that the fast view
carries the fast clock-to-output figures.

The netlist keeps the antenna diodes, whose pins the SPEF of the same level
loads. ``make views-check`` reads the views as given here and times the
block from them in every mode and corner (*Deneb-BFA Netlist Verification*,
section 2.5). It reads the cell Liberty of the flow's platform, which the
layout and sign-off read, and the figures can differ from those of the
kit's own cell Liberty, whose tables are not the same.

3 Clocks and resets
===================

``clk_hr`` and ``clk_lr`` enter the north edge near the west end, and
``clk_sys``, ``ring_clk`` and ``scan_clk`` the south edge. The chip must keep
both sample clocks running whenever the clock source can change, because a
glitch-free mux cannot leave a stopped source. The port budgets count from
the mean clock arrival at the block's registers, so the neighbors must match
the block's insertion delay of 4.3 to 5.1 ns from the ``clk_hr`` or
``clk_lr`` pin.

The three resets are independent. Each must be held low for at least 320 ns
with every clock running, and each domain accepts its port from the third
rising edge of its clock after its reset rises. After a core reset the block
accepts no trace until the ring has sent its configuration again, which it
does by itself once both the core and the ring are out of reset.

4 Mode change
=============

The ADC must launch its samples on the clock that the block runs on. A change
between modes ``hr`` and ``lr`` is made in this order:

1. Stop the ADC stream.
2. Write the configuration with the new ``mode_lr`` and send an update.
3. Poll the status until ``update_busy`` and ``switching`` are 0 and
   ``src_lr`` shows the new mode.
4. Move the ADC's launch clock to the new source.
5. Restart the stream with a trace start.

5 Register ring
===============

The ring is written by shifting 789 bits into ``ring_si``, bit 0 first,
followed by one ``ring_update``. The held configuration can be read back with
``ring_capture`` and 789 shifts. After a ring reset alone, the ring reads its
defaults while the core keeps the configuration in use, so the host must
write the whole configuration before the next update.

6 Power
=======

The block's supply pins are on TopMetal2, which carries the chip's power
across the strip. The static IR-drop limit of 3% per rail is shared between
the levels: 1.5% inside each partition and 1.5% in the top's own grid.

7 Test
======

In ``test_mode`` the clock mux passes ``scan_clk``, every reset synchronizer
passes its reset pin straight through and the partitions' clock gates are
open. Scan chains hold at most 700 flops each and shift at 25 MHz. Chains
``scan_in[4t+3:4t]`` belong to partition ``u_tone``\ *t*, and the top's own
chains follow, each within one clock domain.
