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
placed between the ADC interface on its north side and the sensing
controller on its south side. It contains four hardened copies of the
partition ``tone_chan`` and the analyzer's SRAMs. Its function, ports and
registers are given in *Deneb-BFA Specification* and *Deneb-BFA
Interface*, and its constraints in *Deneb-BFA Timing Constraints*.

Release 4.3 delivers the block in two builds of the same function, ports
and port budgets. The chip integrates one of them. The table gives the
SRAMs and outline of each build and the runs that laid out its block and
its partition.

=========  ========================================  ===========================  =====  =========
Build      SRAMs                                     Outline (um)                 Block  Partition
=========  ========================================  ===========================  =====  =========
512x32     20 ``RM_IHPSG13_2P_512x32_c2_bm_bist``,   6,607.68 x 1,311.66          V3     G1
           four in each partition, four in the loop
1024x32    10 ``RM_IHPSG13_2P_1024x32_c2_bm_bist``,  6,304.32 x 1,262.52          V3     H3
           two in each partition, two in the loop
=========  ========================================  ===========================  =====  =========

The 512x32 build is built by ``make`` and the 1024x32 build by ``make
MEMORY=1024x32`` (*Deneb-BFA Specification*, sections 12 and 13). The
blocks of both builds are the layouts of release 4.3, run V3 (*Deneb-BFA
Runs*, record of V1). The partitions keep their earlier layouts. The 512x32 build's
partition is that of release 3.1 (run G1, with the same final DEF in F7
and every rebuild since), and the 1024x32 build's that of release 4.0 (run
H3).

Every figure of these notes was measured in run V3 on those layouts,
unless a section names another run. V3 includes the full sign-off of both levels
of both builds with the project's own checks. The tables of both builds
are written by ``make notes-figures`` and ``make notes-figures
MEMORY=1024x32``, which read each build's final DEF, LEF and merged GDS,
both levels' sign-off runs and the project's own checks, and they are kept
in ``doc/figures/512x32`` and ``doc/figures/1024x32``. ``make signoff`` of
either build writes them again and fails if they differ from the kept set,
so a table that differs from its layout cannot pass a release. Each table
file names the files that it was measured from.

The tables give each build's outline, partitions and SRAMs. Coordinates
are in um from the lower-left corner of the die, and each level's
coordinates count from its own origin.

The table gives the outline of the 512x32 build.

.. include:: figures/512x32/outline.rst

The table gives the outline of the 1024x32 build.

.. include:: figures/1024x32/outline.rst

In both builds the partitions stand in four columns with 20 um channels
between them. From west to east they hold ``u_tone0``, ``u_tone1``, the
loop column with the top's SRAMs, ``u_tone2`` and ``u_tone3``, and a
north band above the columns holds the top's logic. The clock mux sits in
the north band above ``u_tone0``, next to the clock pins, and the south
pins lie below the loop column. Inside each partition the SRAMs face each
other across the partition's logic.

2 Views
=======

The hand-off views below are built by ``make handoff`` into
``build/handoff/LEVEL/`` for the 512x32 build and by ``make handoff
MEMORY=1024x32`` into ``build/sram1024/handoff/LEVEL/``, where ``LEVEL``
is ``deneb_bfa`` or ``tone_chan``. None of them is kept in the repository,
since every one is rebuilt from the sources. The SPEF files come from the
levels' sign-off runs, which must exist before ``make handoff`` can finish
(README, section 2).

The table lists the files of each level.

========  ==================================  ==================================================
View      File                                Content
========  ==================================  ==================================================
GDS       ``LEVEL.gds``                       layout, partitions, SRAMs and kit cells merged
LEF       ``LEVEL.lef``                       abstract with pins and obstructions
Liberty   ``lib/LEVEL_MODE_CORNER.lib``       timing views, one per mode and corner
Liberty   ``lib/LEVEL_CORNER.lib``            timing views, one per corner, ``scan_en`` free
Verilog   ``LEVEL.v``                         final netlist with the antenna diodes
SPEF      ``spef/CORNER.spef``                extracted parasitics of the sign-off run, one per
                                              sign-off corner
SDC       ``LEVEL.sdc``                       constraints of modes ``hr``, ``lr``, ``shift``
SDC       ``deneb_bfa_capture.sdc``           constraints of the scan capture cycle (block only)
========  ==================================  ==================================================

The final DEF of each level is not part of the hand-off. It stays in
``build/LEVEL/final/LEVEL.def`` (``build/sram1024/LEVEL/final/`` for the
1024x32 build), and the LEF gives the same pin shapes. The RTL,
testbenches, constraints, flow scripts, sign-off configurations, documents
and run records are delivered in the repository itself, in the folders
listed in the README, section 3.

Each timing view is written in a session with one corner loaded and from
constraints without the slow library's driving cells, so that the fast view
carries the fast clock-to-output figures. The block's views of every
corner read the partitions' views of the same corner. Release 4.0's
typical views of the block lacked them and with them every arc and the
area of the partitions, and ``make views-check`` now compares the cell,
area, pins and arcs of every corner's view with the slow view. In the
views of run V3 the partition's arc from the clock to ``amp_valid`` starts
at 1.669 ns in the slow view, 1.039 ns in the typical view and 0.684 ns in
the fast view of the 512x32 build, and at 1.681, 1.062 and 0.711 ns in the
1024x32 build.
The SPEF files are named by the
sign-off corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. They hold one extraction, whose capacitance is scaled
by 1.12 at the slow and 0.88 at the fast corner (``*C_UNIT``), with the
resistance unscaled. The SRAMs' fast view is the kit's
``fast_1p32V_m55C``, its only fast SRAM view, beside the cells' -40 C. The
SPEF files are copied from the sign-off runs named by
``SIGNOFF_RUN_tone_chan`` and ``SIGNOFF_RUN_deneb_bfa``. Those runs must
have timed the same layouts. ``make handoff`` copies the SPEF files as it
finds them, and only the views check stops on a block run of another DEF.
The SDC selects its mode from ``TIMING_MODE`` and calls the sign-off
command's procedure ``at_mean_arrival`` from the command's own
``sdc.tcl``, which it sources from ``/opt/signoff/sdc.tcl``. That file is
not part of the hand-off, so a session without it stops at that line. The
chip's timing session must provide the procedure in its place. It returns
``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the
block's register of that clock whose arrival lies nearest the mean of the
clock's registers, so that a port's delay counts from that mean.

The GDS top cell is ``deneb_bfa``. It holds the cell ``tone_chan`` four
times and the kit's SRAM and standard cells under the kit's own names.

The netlist keeps the antenna diodes, whose pins the SPEF of the same level
loads. ``make views-check`` reads the views as given here and times the
block from them in every mode and corner (*Deneb-BFA Netlist Verification*,
section 2.5). It reads the cell Liberty of the flow's platform, which the
layout and sign-off read, and the figures can differ from those of the
kit's own cell Liberty, whose tables are not the same. It passed on both
builds in run V3.

3 Pins
======

The samples and both sample clocks enter on the north edge, above the east
end of ``u_tone0``. Every other signal pin is on the south edge below the
loop column. The east and west edges carry no signal pins. Each signal pin
is a rectangle of 0.20 um by 0.72 um on Metal2 or Metal4 that touches the
die edge, and the pins lie on a 0.84 um track grid, where a Metal2 and a
Metal4 pin often share one track. The flow places the pins within windows
of the edge, and their order within a window follows the top's placement,
so the two builds place them differently.

The table gives the signal pins of the 512x32 build by edge, port and
layer. Positions are the pin centres along the edge.

.. include:: figures/512x32/pins.rst

The table gives the signal pins of the 1024x32 build.

.. include:: figures/1024x32/pins.rst

Section 14 gives the position of every bit in both builds, as the final
DEF and the block's LEF give it. The LEF carries the antenna figures of
every signal pin, and each input has an antenna diode next to its pin.

The table gives the cells that each input enters first in the 512x32
build's final netlist.

.. include:: figures/512x32/input_cells.rst

The table gives them for the 1024x32 build.

.. include:: figures/1024x32/input_cells.rst

4 Blockages
===========

The block's LEF abstract holds one obstruction on every metal layer, each
the whole outline. No chip wire may cross the block on any layer, and the
pins are reached only from outside the outline at the north and south
edges. The channels between the columns and the north band are inside the
obstructions and carry the top's own wires. Signal routing in the block
uses Metal2 to TopMetal1, and TopMetal2 holds only the supply straps of
section 5. The partitions' own abstracts block Metal1 to TopMetal1 over
their outlines, and the top's TopMetal2 straps cross them. The cut layers
have no obstruction in the abstract.

The tables give the obstructions of both levels' LEFs and the distance in
um from each edge of the outline to the nearest drawn shape of the layer in
the block's merged GDS. An edge that carries pins of the layer reads
``pins``. The first table is that of the 512x32 build.

The chip's own shapes must keep the kit's spacing to the block's drawn
metal. Where a distance lies under the layer's spacing, the chip keeps the
difference clear outside the outline: 0.015 um on Metal3 at the north
edge of the 512x32 build, and on TopMetal1 at the south edge 0.75 um in
the 512x32 build and 0.54 um in the 1024x32 build (spacing 0.21 and
1.64 um). On the Metal2 and Metal4 edges that carry pins, the tables do
not give the distance of other metal, so the chip keeps the layer's
spacing of 0.21 um clear outside those edges away from the pins.

.. include:: figures/512x32/blockages.rst

The table gives the same figures for the 1024x32 build.

.. include:: figures/1024x32/blockages.rst

5 Power
=======

5.1 Supply pins
---------------

The block's supply pins ``VDD`` and ``VSS`` are on TopMetal2. They are
horizontal straps, 4 um wide, that run across the whole strip and over the
partitions, and they are the straps of the chip's own TopMetal2 grid where
it crosses the block. The chip's TopMetal2 cannot cross the block in any
other way, because the abstract blocks TopMetal2 over the whole outline.
The chip's straps must therefore lie on the same tracks and meet the
block's straps at their west and east ends.

The block's straps end 4.80 um inside the west and east edges, and the
abstract's TopMetal2 obstruction covers that margin as well. The block
draws no TopMetal2 there, so the chip's straps can run across it to the
pins, but a router that honours the obstruction will not: the chip must
draw those 4.80 um of each strap itself, or cut the obstruction back from
the strap ends in its copy of the LEF. The next layout would run the
straps to the die edges (section 13).

In both builds each net has a strap every 60 um, with ``VDD`` 30 um above
``VSS``. With the block placed at (X, Y), the chip's ``VSS`` straps lie at
Y + 27.56 + 60 k and its ``VDD`` straps at Y + 57.56 + 60 k. One more
``VDD`` strap lies at Y + 18.00, 9.56 um below the lowest ``VSS`` strap,
split above the south pin window. The drop figures of section 5.3 were
measured with every strap fed, and a block fed without that strap was not
analysed. The
partition's supply pins are vertical TopMetal1 straps, which the top's
TopMetal2 straps join through TopVia2.

The table gives the supply pins of both levels of the 512x32 build, from
the final DEFs and LEFs.

.. include:: figures/512x32/supply_pins.rst

The table gives the supply pins of the 1024x32 build.

.. include:: figures/1024x32/supply_pins.rst

5.2 Block grid
--------------

The TopMetal2 straps feed the block's own grid and the partitions'
supply pins through TopVia2. TopMetal1 straps run north to south over the
top's rows, Metal5 straps cross the SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4, and the cell rails run on Metal1. Each pitch is
that of one net, with the straps of ``VDD`` and ``VSS`` alternating
between. The SRAMs therefore need no supply hookup of their own, and their
BIST ports are tied inside the block and are not brought out.

The table gives the grid of both levels of the 512x32 build by layer and
kind of shape, from the special nets of the final DEFs.

.. include:: figures/512x32/supply_straps.rst

The table gives the grid of the 1024x32 build.

.. include:: figures/1024x32/supply_straps.rst

The table gives the supply vias of the 512x32 build by layer and via.

.. include:: figures/512x32/supply_vias.rst

The table gives the supply vias of the 1024x32 build.

.. include:: figures/1024x32/supply_vias.rst

5.3 Drop and power
------------------

The static IR-drop limit of 3% per rail is shared between the levels,
1.5% inside each partition and 1.5% in the top's own grid, and the two
drops add. Sign-off measures each level from ideal supplies on its own
supply pins, so the drop of the chip's grid up to the block's pins is in
neither figure, and the 3% is taken up by the two levels of the block.

The power is that of the workload testbench in mode ``hr`` at the typical
corner (1.20 V, 25 C), from each level's sign-off run. The block's figure
counts each partition with the power of the partition's own run. The drop
is static only.

The table gives the power and drop of both levels of the 512x32 build.

.. include:: figures/512x32/power.rst

The table gives them for the 1024x32 build.

.. include:: figures/1024x32/power.rst

Sign-off's power check takes each SRAM wrapper's joined enables as
independent pins, so it prices the SRAMs below their access energies at
the workload's accesses (*Deneb-BFA Runs*, record of H1, section 6). In
the 512x32 build the SRAMs come to 21.23 mW against 23.77 mW from their
access energies, and in the 1024x32 build to 28.17 mW against 31.65 mW.
The chip's budget should therefore allow 127.5 mW for the 512x32 build
and 132.7 mW for the 1024x32 build.

The tables give the power of the top's own cells by unit of the RTL and by
kind, from the project's area and power report on the same sign-off runs.
The first is that of the 512x32 build.

.. include:: figures/512x32/power_units.rst

The table gives the power by unit of the 1024x32 build.

.. include:: figures/1024x32/power_units.rst

6 Clocks and resets
===================

6.1 Clock pins
--------------

The table gives the clock pins of the 512x32 build. The load is the pin
capacitance of the block's typical view of each mode in the hand-off, and
the periods are those of the constraints.

.. include:: figures/512x32/clock_pins.rst

The table gives the clock pins of the 1024x32 build.

.. include:: figures/1024x32/clock_pins.rst

The chip must keep both sample clocks running whenever the clock source can
change, because a glitch-free mux cannot leave a stopped source. That
includes a core reset in mode ``lr``, which returns the source to
``clk_hr``.

6.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the block's own
registers. The neighbours' registers that launch or capture the block's
ports must therefore be clocked that long after the clock reaches the
block's pin. In modes ``hr`` and ``lr`` ``clk_core`` comes from
``clk_hr`` or ``clk_lr`` through the mux at the north-west, and in mode
``shift`` from ``scan_clk`` on the south edge through the same mux.

The first table of each build gives these means as the block's and the
partition's sign-off runs time them. The tables after it give the mean,
earliest and latest arrival of every clock at the top's registers, at each
partition's registers and at the SRAM clock pins, from the project's own
timing of the same layouts. That timing reads the partitions' routed
netlists in place of their views and leaves out the derates, and its means
of the top's registers lie within 0.047 ns of sign-off's. The figures of
the 512x32 build are these.

.. include:: figures/512x32/arrivals.rst

The figures of the 1024x32 build are these.

.. include:: figures/1024x32/arrivals.rst

The specification's window for ``clk_core`` is 4.3 to 5.1 ns from
``clk_hr`` or ``clk_lr`` at the slow corner in modes ``hr`` and ``lr``,
and no limit applies in ``shift``. The project's clock report, which takes
in the partitions' registers and the SRAM clock pins, judges every sink
with the sign-off runs' parasitics of the slow corner. In run V3 the
512x32 build's sinks lie between 4.509 and 4.808 ns in mode ``hr`` and
between 4.614 and 4.913 ns in mode ``lr``, and the 1024x32 build's between
4.489 and 4.757 ns and between 4.506 and 4.774 ns, all within the window.
The flow's tree step puts delay cells behind the mux's root buffer so that
the middle of the sinks' spread over both modes comes at the window's
middle (*Deneb-BFA Runs*, record of V1).

The largest arrival of sign-off's figures, its ``clock_latency_ns``, is
the mean of ``clk_core`` at the top's registers in mode ``shift`` at the
slow corner: 5.178 ns in the 512x32 build and 5.136 ns in the 1024x32
build. In ``shift`` the clock enters at the ``scan_clk`` pin on the south
edge, below the loop column, and reaches the mux's test gate in the
north-west. The flow times mode ``hr``, where ``scan_clk`` is no clock, so
that wire has no tree of its own. In both builds the pin's input buffer, a
``sg13g2_buf_4``, drives the test gate directly over 2,690 um of routed
wire in the 512x32 build and 2,714 um in the 1024x32 build.

The table gives the arrival in ns at the mux's output from the pin of the
mode's source clock and sign-off's mean at the top's registers. The
arrival at the mux is timed on the routed netlists and sign-off parasitics
of run V3 at the slow corner without derates, as the midpoint of the early
and late arrival.

=======  ========  ========  ============  ========  ========  ============
Build    Mux, hr   Mux, lr   Mux, shift    Mean, hr  Mean, lr  Mean, shift
=======  ========  ========  ============  ========  ========  ============
512x32   0.342     0.427     0.939         4.597     4.683     5.178
1024x32  0.401     0.418     0.931         4.633     4.648     5.136
=======  ========  ========  ============  ========  ========  ============

The tree after the mux adds 4.239 to 4.256 ns in the 512x32 build and
4.205 to 4.232 ns in the 1024x32 build, the least in ``shift``. The latest
sink in ``shift`` at the slow corner is reached 5.400 ns (512x32) and
5.274 ns (1024x32) after the ``scan_clk`` pin. Shift meets its constraints
in both builds, and the chip's scan clock must allow for these
arrivals.

6.3 Resets
----------

The three resets are independent and active low. Each is asserted
asynchronously and released through a synchronizer in its own domain. The
chip brings the block up in this order:

1. Start ``clk_hr``, ``clk_lr``, ``clk_sys`` and ``ring_clk``, with
   ``test_mode`` and ``scan_en`` low.
2. Hold ``core_rst_n``, ``sys_rst_n`` and ``ring_rst_n`` low for at least
   320 ns (8 periods of ``ring_clk``) with every clock running.
3. Release the resets in any order.
4. Send no ring command and no ADC beat before the first edge that the
   table gives for its domain.
5. Write the configuration through the ring (section 8) and start the
   stream with a trace start.

The table gives the figures behind these steps, from *Deneb-BFA
Specification*, sections 2.4 and 5.4, and *Deneb-BFA Interface*, section 6.

====================================  ================================================
Item                                  Requirement
====================================  ================================================
reset low time                        at least 320 ns, every clock running
first ring command acted on           sampled at the third rising edge of ``ring_clk``
                                      after ``ring_rst_n`` rises
first ADC beat acted on               sampled at the fourth rising edge of
                                      ``clk_core`` after ``core_rst_n`` rises
core after ``core_rst_n``             no trace until the ring's configuration
                                      is applied
====================================  ================================================

The 320 ns cover a clock mux switch (8 periods of ``clk_lr``, 128 ns),
every synchronizer and the reset handshakes of the result FIFO in the
slowest mode. After a core reset the block accepts no trace until the ring
has sent its configuration again, which it does by itself once both the
core and the ring are out of reset. A beat offered on the result port stays
through a core reset until it is accepted, and only ``sys_rst_n`` withdraws
it.

The reset pins are asynchronous. The constraints bound each of them by
8.0 ns from the pin to its synchronizers, with no clock relation
(*Deneb-BFA Timing Constraints*, section 4), and the timing views carry
that bound as a setup check of the pin against the domain's clock. The
chip must meet the bound from its reset driver, and the release needs no
hold against any clock.


6.4 Clock switch
----------------

A change of ``mode_lr`` moves the clock source when the update is
applied. That happens only between traces, once the pipeline has drained,
at the earliest 32 ``clk_core`` cycles after the last position of the last
accepted trace, or the cut that ended that trace, left the capture
register. While an update is pending, a trace that has seen no valid beat
for 64 cycles since its last one is cut, so that a stopped stream cannot
hold it back.

The table gives the switch figures of the clock switch simulations on the
routed netlists of both builds, with the layouts' delays, from run V3:
the six phases and the late settling. The first runs the switch at six
phases of ``clk_lr`` against ``clk_hr`` at each corner (*Deneb-BFA
Netlist Verification*, section 2.2). The second starts ``clk_lr`` at every
50 ps over one of its periods at the slow and the fast corner, with the
first stages of the mux's two synchronizers settling late, at random,
where their data changes within the setup and hold window (*Deneb-BFA
Netlist Verification*, section 2.10). Hits counts the edges at which one
of those stages saw its data change within its window. Each run makes ten
switches in both directions.

=======  =============  =====  ======  ================  ==============
Build    Simulation     Runs   Hits    Shortest phase    Longest switch
=======  =============  =====  ======  ================  ==============
512x32   six phases     18     .       4.337 ns          67.488 ns
512x32   late settling  1,114  717     4.337 ns          68.158 ns
1024x32  six phases     18     .       4.333 ns          68.086 ns
1024x32  late settling  1,081  732     4.333 ns          68.276 ns
=======  =============  =====  ======  ================  ==============

The limits are a switch within 8 ``clk_lr`` cycles (128 ns) and no
``clk_core`` phase under 4.3 ns, with no glitch. Every run met them, and
``clk_core`` never went unknown.

7 Mode change
=============

The ADC must launch its samples on the clock that the block runs on. A change
between modes ``hr`` and ``lr`` is made in this order:

1. Stop the ADC stream.
2. Write the configuration with the new ``mode_lr`` and send an update.
3. Poll the status until ``update_busy`` and ``switching`` are 0 and
   ``src_lr`` shows the new mode.
4. Move the ADC's launch clock to the new source.
5. Restart the stream with a trace start.

While the running source differs from the configured mode the ADC inputs
are ignored, so beats launched on the other clock are neither processed nor
counted.

8 Register ring
===============

The ring is written by shifting 789 bits into ``ring_si``, bit 0 first,
followed by one ``ring_update``. The held configuration can be read back with
``ring_capture`` and 789 shifts. After a ring reset alone, the ring reads its
defaults while the core keeps the configuration in use, so the host must
write the whole configuration before the next update. A host polls
``update_busy`` before the next update, and a capture reads status that is
at most 12 ``ring_clk`` cycles old.

9 Timing
========

9.1 Views by mode
-----------------

Each level has nine views for its modes and corners and three views for
its corners alone. The chip times the block with the view of the mode in
use. Inside the block the partitions are timed by their per-corner view,
which was written with ``scan_en`` free and holds the functional arcs and
those of the scan ports. It serves every mode, because the partition's
only clock is ``clk_core`` and no clock period enters its arcs. The
block's sign-off and its flow read the same partition views.

The table gives the view of each mode. ``CORNER`` is ``slow``
(1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C).

=========  =============  ===========  ============  ==============================  ========================
Mode       ``test_mode``  ``scan_en``  ``clk_core``  Block view                      Partitions inside
=========  =============  ===========  ============  ==============================  ========================
``hr``     0              0            ``clk_hr``    ``deneb_bfa_hr_CORNER.lib``     ``tone_chan_CORNER.lib``
``lr``     0              0            ``clk_lr``    ``deneb_bfa_lr_CORNER.lib``     ``tone_chan_CORNER.lib``
``shift``  1              1            ``scan_clk``  ``deneb_bfa_shift_CORNER.lib``  ``tone_chan_CORNER.lib``
=========  =============  ===========  ============  ==============================  ========================

The partition's per-mode views ``tone_chan_MODE_CORNER.lib`` hold
``scan_en`` as the mode does and serve the partition timed alone. The
block's per-corner view ``deneb_bfa_CORNER.lib`` was written in mode
``hr`` with ``scan_en`` free. Its core arcs are those of ``clk_hr``, with
no arcs of ``clk_lr`` or ``scan_clk`` to the core's registers, so it serves
mode ``hr`` alone and must not stand in for the views of ``lr`` and
``shift``.


9.2 Budgets and slack
---------------------

The port budgets are those of *Deneb-BFA Interface*, section 1.1, and
*Deneb-BFA Timing Constraints*, section 4, counted from the mean arrivals
of section 6.2. Inputs are driven by ``sg13g2_buf_4`` and outputs carry
10 fF in sign-off. The views were written without the driving cells, so
the chip's own transitions apply.

Sign-off times the block with the partitions' views, so hold across the
partition boundary with the real clock skew is judged by flat timing
alone. Flat timing reads each partition's routed netlist and both levels'
sign-off parasitics, and judges the port paths against the block's mean
clock arrival as the port budgets count it (*Deneb-BFA Netlist
Verification*, section 2.4). The worst slacks of the 512x32 build are
these.

.. include:: figures/512x32/slack.rst

The worst slacks of the 1024x32 build are these.

.. include:: figures/1024x32/slack.rst

10 Test
=======

In ``test_mode`` the clock mux passes ``scan_clk``, every reset synchronizer
passes its reset pin straight through and the partitions' clock gates are
open. The top's clock gates of the ring and the result FIFO are open while
``scan_en`` is high and follow their enables otherwise
(*Deneb-BFA Specification*, section 11.2). The chains shift with
``test_mode`` and ``scan_en`` high, the resets held inactive and the ADC
pins held. Each chain shifts on its own clock, so ``scan_clk``,
``clk_sys`` and ``ring_clk`` are all shift clocks, each at 40 ns
(25 MHz). The scan ports' budgets are a quarter of that period at
the input and at the output, on the clock of the chain's end register.

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``, and partition
``u_tone``\ *t* holds chains 4 *t* to 4 *t* + 3, its own chains 0 to 3.
The flops on ``clk_hr`` and ``clk_lr`` (the clock mux's enables and their
synchronizers) and the spare flops are on no chain. The tables give the
chains of each build from the chain trace of the project's scan check on
the final netlists, which agrees with the flow's scan reports. The
limit is 700 flops a chain. The chains of the 512x32 build are these.

.. include:: figures/512x32/scan_chains.rst

The chains of the 1024x32 build are these.

.. include:: figures/1024x32/scan_chains.rst

A capture cycle is timed with constraints of its own (*Deneb-BFA Timing
Constraints*, section 9). In capture as in shift the test program holds
``test_mode`` and the three resets high and ``clk_hr`` and ``clk_lr`` low,
and drives the ADC, ``res_tready`` and ring command pins within the
budgets of mode ``shift``. Each capture cycle pulses either ``scan_clk``
alone or ``clk_sys`` and ``ring_clk`` together, once, with the other clocks
held low. ``scan_clk`` must never pulse in the same capture cycle as
``clk_sys`` or ``ring_clk``, because the tree of ``clk_core`` reaches the
block's registers 3.5 to 4.8 ns after theirs at the slow corner, and 712
crossing endpoints would then miss hold by up to 4.4 ns (512x32) and
4.1 ns (1024x32) in run V3. Each capture pulse comes at least 40 ns
after the last shift pulse of every clock and 40 ns before the next. The
three shift clocks have one waveform in the constraints, so their rising
edges must be aligned at the block's pins, and their skew against each
other was not analysed. ``scan_en`` falls after the last shift pulse and
rises before the next one, at the clocks' falling edge 20 ns after their
common rising edge at the pins, and capture timing allows it anywhere from
4.13 to 35.66 ns after that edge (run V3). No timing view covers
the capture cycle. The block's boundary in capture is timed by the flat
runs alone, and the hand-off carries its constraints
(``deneb_bfa_capture.sdc``).

The table gives the worst slack in ns of the capture cycle at each corner
on the layouts of both builds, from ``make capture-timing`` in run V3
(*Deneb-BFA Netlist Verification*, section 2.12).

=======  ======  ======  =====  ==========  =========
Build    Corner  Setup   Hold   Port setup  Port hold
=======  ======  ======  =====  ==========  =========
512x32   slow    29.348  0.226  15.876      0.364
512x32   typ     33.046  0.113  18.129      0.184
512x32   fast    35.542  0.026  19.433      0.076
1024x32  slow    29.539  0.210  14.843      0.340
1024x32  typ     33.142  0.088  17.218      0.175
1024x32  fast    35.325  0.017  18.657      0.068
=======  ======  ======  =====  ==========  =========

11 Fill and density
===================

Neither level is filled with metal fill. The block and the partitions are
delivered unfilled for the chip's own fill, and the kit's density rules
are not checked at either level. The chip's fill must cover the block,
over the partitions as well as the top, on every layer that the density
rules count, and density is then checked at chip level.

Rows are filled with the kit's plain fill cells and hold no decap cells,
because those break rule M1.b of the kit. The top places the widest fill
cells first: each fill cell draws an Activ stub on its substrate tie, and
with a stub every 0.96 um two groups of the kit's extra DRC rules ran for
hours on the block's GDS (*Deneb-BFA Runs*, record of G1).

The table gives the shapes on the kit's fill layers in the merged GDS of
both levels and the fill cells of the final DEFs of the 512x32 build.

.. include:: figures/512x32/fill.rst

The table gives the same counts for the 1024x32 build.

.. include:: figures/1024x32/fill.rst

12 Spare cells and changes
==========================

12.1 Spare cells
----------------

Both levels carry groups of spare cells for a change in the metal layers
alone (*Deneb-BFA Specification*, section 7.6). A group is one row
segment, 29.76 um long, with one tie-low, one tie-high, a ``nand2``, a
``nor2``, an ``inv``, a ``buf``, a ``mux2`` and a ``dfrbp`` flop. Every
input but the flop's clock is on the group's tie nets, the clock is on the
tree and the outputs are open. A cell is named ``spare_CC_RR_NAME`` and
its tie nets ``spare_CC_RR_low`` and ``spare_CC_RR_high``, where the
group's grid point lies at (CC + 0.5, RR + 0.5) x 200 um from the core's
lower-left corner. Each partition instance holds its own groups, named
``u_tone``\ *t*\ ``/spare_CC_RR_NAME``. The level's ``spare_cells.rpt``
(in ``build/LEVEL/orfs/reports/ihp-sg13g2/LEVEL/base/``) lists every
cell, and the final DEF gives its place.

The table gives the groups of the 512x32 build by row, with the lower-left
corner of each row in um from the level's own origin.

.. include:: figures/512x32/spare_cells.rst

The table gives the groups of the 1024x32 build.

.. include:: figures/1024x32/spare_cells.rst

12.2 The flow's change stage
----------------------------

After detailed routing, the flow's stage ``flow/common/eco.tcl`` times
modes ``hr``, ``lr`` and ``shift`` at both corners with sign-off's
parasitics and repairs what misses. It sizes cells first and adds buffers
where sizing cannot help, legalizes the changed cells, takes out and puts
back fill cells around them, routes the touched nets again and lists every
change in ``eco.rpt`` (beside the scan report). It repairs hold to 0.04 ns
in the partition and 0.06 ns in the block, in up to three rounds. The
cells and nets of the buffer trees are held from repair, and from the
second round a tree net that the last round left over the slew limit is
freed with its driver, so that it can be buffered. The stage adds and
moves cells, so it is a step of the layout flow and not a metal-only
change.

The table gives what the stage did at both levels of the 512x32 build.

.. include:: figures/512x32/change_stage.rst

The table gives the same for the 1024x32 build.

.. include:: figures/1024x32/change_stage.rst

12.3 Metal-only change
----------------------

A functional change after release is made first in the RTL, and then in
the released layout with spare cells alone. The base layers (every layer
below Metal1, contacts included) must not change, and no cell may be
added, moved, resized or removed, fill cells included. Only Metal1 to
TopMetal1 and the vias between them (Via1 to TopVia1) change, and in a
partition only Metal1 to Metal5 and Via1 to Via4, since its signal routing
ends at Metal5. TopVia2, TopMetal2 and the supply straps do not change.
The rules of section 12.4 run the steps below on the block, with the
procedure of the metal-only change that release 1.1 made (*Deneb-BFA
Specification*, section 10). They also keep TopMetal1 as
it was, by taking inputs only from nets with no wire there and routing
below it. The steps are:

1. Choose free groups near the logic to change, as the rules do
   (``spare_cells.rpt`` lists them all), with a flop only on the clock that
   its group gives it.
2. Read the level's routed database
   (``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/6_final.odb``, under
   ``build/sram1024/`` for the 1024x32 build) with
   the libraries of the flow into the place-and-route tool named in
   ``tools/README.rst``, which takes OpenROAD's commands. That tool writes a
   newer database revision than OpenROAD reads, so OpenROAD itself must
   start from the final DEF (``build/LEVEL/final/LEVEL.def``).
3. Clear dont_touch on each spare cell to be used and on its group's tie
   nets (``unset_dont_touch``), since an edit of a dont_touch instance or
   net is refused.
4. Disconnect the used inputs from the tie nets and connect them to their
   new nets (``dbITerm disconnect`` and ``connect``), connect the output to
   its loads after taking those off their old driver, and keep every unused
   input on its tie net. A spare flop gets the reset of its domain on
   ``RESET_B``.
5. Set dont_touch again on the tie nets and the unused spares.
6. Take off the wires of every net whose pins changed and route them again
   on the routed database, ``global_route -start_incremental`` and
   ``-end_incremental`` around the edit and then ``detailed_route``, with
   the level's layers (Metal2 to Metal5 in the partition, Metal2 to
   TopMetal1 in the block with its clock nets on Metal4 to TopMetal1).
7. Check antennas with ``check_antennas`` and mend a violation with metal
   bridges alone (``repair_antennas -jumper_only``) or by routing the net
   again on other layers. A diode is a change of the base layers.
8. Write the DEF, the netlist and the merged GDS as the final stage does,
   extract the parasitics as sign-off does (``flow/common/final_spef.tcl``)
   and rebuild the timing views and the LEF.
9. Compare every base layer of the new GDS with the released GDS, which
   must be identical.
10. Run the level's full sign-off again. A change in the partition changes
    all four instances, so the block's sign-off follows, since the block
    merges the partition's GDS and reads its views. The equivalence checks
    of sign-off then compare the changed netlist with the changed RTL.
    Then run the netlist checks, flat timing, ``make handoff`` and
    ``make views-check``.

A spare flop joins no chain, so a change that uses one lowers the scan
coverage of its cone. It is balanced as an ordinary sink of its tree, not
within the window of a port register, so it cannot stand in for one. Each
group holds one flop, which limits a change to a few register bits near
each grid point.

12.4 Metal change rules
-----------------------

A metal change of the block is stated in a plan script, a Tcl file that
calls the procedures of ``flow/common/eco_metal.tcl`` and names the
registers and spare gates of the change and nothing else. The driver
``flow/common/eco_metal_run.tcl`` reads the block's final database
(``build/deneb_bfa/orfs/results/ihp-sg13g2/deneb_bfa/base/6_final.odb``),
sources the plan, chooses the groups and register bits, makes the change,
routes it and reports it. It is run by::

   make eco-plan ECO_PLAN=path/to/plan.tcl
   make eco-metal ECO_PLAN=path/to/plan.tcl

The first command is a dry run. It reads the database alone, writes the
choice of groups and bits to ``build/eco/reports/eco_plan.rpt`` and changes
nothing. Both build the block first where its final database is out of
date. Every target of the change takes the same ``ECO_PLAN``, and each
stops at once without one.

The plan states the change with the procedures in the table below.

=========================================  ====================================================
Procedure                                  Use
=========================================  ====================================================
``eco_plan_register NAME PATTERN``         a register by its RTL name (``u_ring/cfg_work[6]``)
``eco_plan_net NAME NET``                  an existing net, taken as it is
``eco_plan_role ROLE NAME ...``            the registers whose pins the role's group serves
``eco_plan_link ROLE ROLE``                a net of the change joins the groups of two roles
``eco_plan_gate ROLE KIND PIN SIGNAL``     one pin of a spare cell of the role's group
``eco_plan_move NAME PIN SIGNAL``          a register's pin leaves its net for a signal
``eco_plan_prefix PREFIX``                 prefix of the nets that the driver makes (``eco``)
=========================================  ====================================================

A signal is ``low`` or ``high`` for the group's tie nets, the name of a
register of the plan for its bit, the same name after ``!`` for the bit's
complement, a net named by ``eco_plan_net``, or else a new net, which must
end with exactly one driver and at least one load. Each role takes a group
of its own whose cells of the kinds it uses are free, and the groups are
chosen for the least Manhattan distance from each group to its role's
registers and between linked groups. A register bit is taken from the
flop's output or from a buffer or inverter behind it, the one nearest the
group in the polarity needed, with no wire on the frozen layers and room
under the fanout limit. A bit found only in the other polarity is made by
the group's inverter where the role leaves it free.

Nets that lose a pin lose their wires, and every changed net is routed
again from Metal2 up to ``ECO_TOP_LAYER`` by an incremental global route
and a detailed route. Antennas are repaired with metal jumpers alone, in
up to three rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT``). The layout is
extracted and timed in every mode at both corners before and after the
change. The run stops if a cell was added, removed, moved or resized, if
the slew, capacitance or fanout violations grew, or if a routing or
antenna fault is left.

The table lists the settings of the rules.

=====================  ===============================  ========================================
Variable               Default                          Use
=====================  ===============================  ========================================
``ECO_PLAN``           none                             the plan script
``ECO_FROZEN_LAYERS``  ``TopMetal1 TopMetal2``          layers whose shapes must not change
``ECO_TOP_LAYER``      ``Metal5``                       top layer of the rerouted nets
``ECO_MAX_FANOUT``     8                                fanout limit of the kit for a tapped net
``ECO_PICTURE``        ``build/eco/deneb_bfa_eco.png``  picture of the changed region
=====================  ===============================  ========================================

The table lists the targets and what they write under ``build/eco/``.

=================  ============================================================================
Target             Result
=================  ============================================================================
``eco-plan``       choice of groups and register bits, ``reports/eco_plan.rpt``
``eco-metal``      ``eco-final`` and ``eco-views``
``eco-final``      final DEF, merged GDS and netlist in ``final/``, report ``reports/eco_metal.rpt``
``eco-views``      SPEF of each corner, timing views of every mode and corner, LEF, both netlists
``eco-checks``     netlist checks and strict antenna check of the changed block
``eco-picture``    the changed region with the changed nets highlighted
=================  ============================================================================

Main holds no sign-off configuration of a changed block. A change adds its
own, with the released block's layout as its ``[frozen]`` reference and
the changed RTL, and then runs steps 9 and 10 of section 12.3 and flat
timing against that sign-off run.

In run V3 ``make eco-plan`` ran on the final block databases of release
4.3 with the small plan ``tests/cases/sram1024/eco_plan_small.tcl``, which
takes a bit of the loop and a bit of the ring through a buffer, a
``nand2`` and an inverter of two linked groups. It chose the groups and
register bits in both builds and changed nothing. ``make eco-metal`` has not been run on the
layouts of either build, and its routing, antenna repair, extraction and
view steps last ran as parts of the change of release 1.1 (*Deneb-BFA
Runs*, record of E1).


13 Known limits
===============

The following are not checked, or are checked only in part.

* Density is checked at neither level. The release bars leave out the
  kit's extra DRC rules at both levels. Run on their own, they passed
  without a marker on the partitions of both builds, whose layouts are
  unchanged (*Deneb-BFA Runs*, record of G1, run X6, and record of H1, run
  X7), and on the blocks of releases 3.1, 4.0 and 4.3 (runs X5, X8, X9
  and X10). Run X10 counts no violation on the 1024x32 block but holds one
  ``M3.d`` marker inside ``u_tone2``, where the merged GDS has the
  partition's Metal3 pad of 0.1449 um2, above the rule's 0.144 um2
  (*Deneb-BFA Runs*, record of V1, section 8).
* The drop is static, from ideal supplies on the pins, and the partitions'
  power is that of their Liberty and activity, so both are estimates. The
  1024x32 build's loop SRAMs are priced below their access energy
  (section 5.3).
* The block's TopMetal2 supply straps end 4.80 um inside the west and east
  edges under the abstract's obstruction (section 5.1). The next layout
  would run them to the die edges.
* The ``scan_clk`` wire from its pin to the clock mux has no tree of its
  own (section 6.2). It makes the mean arrival of ``clk_core`` in mode
  ``shift`` 0.58 ns (512x32) and 0.50 ns (1024x32) later than in mode
  ``hr``, with the latest sink up to 5.4 ns after the pin. The next layout
  of either build would give that wire a trunk of its own from the pin's
  buffer to the mux's test gate, with the trunk's cells at most 450 um
  apart and held from later repair. The layouts of release 4.3 have no
  such trunk.
* A capture cycle is timed only as section 10 gives it, one pulse of one
  group with the data of the last shift edge. More pulses, both groups
  together or a capture at the functional period are not timed, and
  sign-off does not read the capture constraints. No timing view covers
  the capture cycle.
* The clock switch simulation lets only the first stages of the mux's two
  synchronizers on ``clk_hr`` and ``clk_lr`` settle late. The first stages
  on ``clk_core`` and every other synchronizer take a new value at once. A
  resolution later than 600 ps before the next edge and a late settling of
  a second stage are not simulated, and the typical corner is not run with
  late settling. A switch made by a configuration update is simulated only
  in the RTL.
* The views check compares the worst slack of each mode and corner with
  sign-off, not each path, and it times the block only. It checks
  blockages on the metal layers, not on the cut layers, and compares
  neither the LEF's antenna figures nor the Liberty's arcs and tables with
  anything. It runs only against a block sign-off run that ended SIGNOFF
  PASS.
* At a release only the partition's own testbench counts for sign-off's
  mutant check, so the partition's release runs of both builds list five
  survivors in the clock gate's drain counter, and the 1024x32 build's
  also bit 28 of ``u_sum1``'s read word. The extra benches of the
  partition kill all of them outside a release (*Deneb-BFA Runs*, record
  of M1).
* Sign-off's mutant check of the block leaves
  ``u_adc_in.seq_last_trace`` without its reset alive in both builds. It
  changes nothing at the unit's outputs or SRAM pins, which model checking
  proves (``make mutant-proof``), since the equivalence checker gave no
  answer on it (*Deneb-BFA Netlist Verification*, section 2.13). In the
  1024x32 build ``u_fll_state.read_en[0]`` held at 1 also survives a
  release run, where only the block's testbench counts. It makes the loop's
  lower SRAM read in every cycle, which the bench
  ``fll_state_enables_tb`` and the SRAM read monitor of the block's extra
  bench catch.
* On release 4.2's RTL, which release 4.3 keeps, two more of the block's
  control mutants survive in both builds: the ``!cfg_apply`` term of the sequencer's apply request
  held at 1 (``rtl/bfa_seq.sv``, line 187) and the idle and ring-up terms
  of the ring's ``start_capture`` held at 1 (``rtl/bfa_ring.sv``, line
  222). The first only repeats an apply request after the load, when the
  transfer is no longer held, so the request loads nothing and no unit
  acts on it. The second only captures the held copy again while a
  transfer is waiting or while a seen ring reset has not yet lowered the
  request, and neither capture is committed. Both passed the bench
  ``ring_reset_apply_tb`` as well (run N54). They are taken as equivalent
  by this reasoning, which no proof has checked.
* Every SRAM word bit of both builds is carried at both values by some
  testbench run, but that does not show that a check depends on each bit.
  Planted faults show it for bits 28 and 31 of the partitions' sums and
  bits 30 and 31 of the loop's words, and bit 29 of the upper loop SRAMs
  is set only by the case ``lengths`` (*Deneb-BFA Netlist Verification*,
  section 2.11).

14 Pin positions
================

The table gives every signal pin of the 512x32 build, from the block's
final DEF, whose shapes its LEF repeats.

.. include:: figures/512x32/pin_positions.rst

The table gives every signal pin of the 1024x32 build.

.. include:: figures/1024x32/pin_positions.rst
