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
of 7.40 mm by 1.48 mm placed between the ADC interface on its north side and
the sensing controller on its south side. It contains four hardened copies
of the partition ``tone_chan`` and 20 SRAMs, four in each partition and four
in the top's loop column. Its function, ports and registers are given in
*Deneb-BFA Specification* and *Deneb-BFA Interface*, and its constraints in
*Deneb-BFA Timing Constraints*.

The hand-off is the build of both levels from the repository's RTL in
release 3.0's outline, as release 3.1 lays it out (*Deneb-BFA Specification*, section 12), with the
RTL of release 2.0 (section 11). It carries the loop
freeze of ECO 1 in its RTL and loads the ring's banks and the result
FIFO's entries through clock gates. ``make handoff`` takes each level's
views, GDS and netlist from its own build (``build/tone_chan`` and
``build/deneb_bfa``) and the SPEF from its sign-off run
(``build/signoff/tone_chan`` and ``build/signoff/deneb_bfa``).

Both levels of release 2.0 were laid out in run L11 (*Deneb-BFA Runs*,
record of L11) and signed off as the record of F6 gives. F6 rebuilds the
same commit from a clean checkout, and its sign-off runs are in
*Deneb-BFA Runs*, record of F6. Unless a figure names another run, the
figures of these notes were measured on the final layouts of L11, from
these sources:

* their DEF, LEF, GDS and netlists,
* the partition's release run and the block's sign-off run that wrote the
  record, without DRC, LVS and IR drop,
* the project's clock report and chain trace on the same layouts.

A figure that was not measured on release 2.0 is marked in its section as
release 1.1's (run R12). Section 12 keeps release 1.1's spare groups and
change stage as they were, and release 2.0's groups are given in
*Deneb-BFA Specification*, section 7.6.

Release 1.0 (commit ``84c791f``) was laid out in run R12 and rebuilt with
the same final DEFs by the clean run F4. Release 1.1 (commit ``8c2b9ca``)
added ECO 1 in spare cells and metal on that block (*Deneb-BFA Runs*,
record of E1). Release 2.0 keeps release 1.1's outline, partition and
limits (*Deneb-BFA Specification*, section 11), and both levels are laid
out again from its RTL.

Release 3.0 lays release 2.0's netlist out in a smaller outline
(*Deneb-BFA Specification*, section 12) in run D13 (*Deneb-BFA Runs*,
record of D11). Its function at every port is release 2.0's. The figures
of the sections below that name release 2.0 or its runs were measured on
release 2.0 and not again on release 3.0, unless a section says so.

Release 3.1 keeps release 3.0's outline, pins and function, and lays both
levels out again in runs G1 and G7 (*Deneb-BFA Runs*, record of G1). The
partition shares its SRAM tie cells, the top builds balanced buffer trees
for its bypassed resets, its wide ring and scan inputs and its clock gates'
enables, and the top fills its rows with the widest fill cells first. The
partition's abstract keeps its outline, pins and obstructions, and only its
pins' antenna areas changed. The figures of the sections below were not
measured again on release 3.1, unless a section says so.

The table gives the outline of release 3.0. Coordinates are in um from
the lower-left corner of the die.

=========================  ============================================  ======
Item                       Value                                         Orient
=========================  ============================================  ======
die                        6,607.68 x 1,311.66                           .
core                       (4.80, 7.56) to (6,602.88, 1,304.10)          .
sites                      0.48 x 3.78, 343 rows in the core             .
``u_tone0``                lower left (20.16, 60.48)                     N
``u_tone1``                lower left (1,475.36, 60.48)                  N
``u_tone2``                lower left (3,696.48, 60.48)                  N
``u_tone3``                lower left (5,151.68, 60.48)                  N
each partition             1,435.20 x 1,069.74                           .
loop column                (2,930.56, 7.56) to (3,676.48, 1,130.22)      .
loop column SRAMs          lower left (2,960.775, 906.67) and            N
                           (2,960.775, 344.71)
                           lower left (2,960.775, 569.52) and            FS
                           (2,960.775, 7.56)
north band                 above y = 1,130.22, over all five columns     .
=========================  ============================================  ======

The partition columns are 1,435.20 um wide and the loop column 745.92 um,
with 20 um channels between them. From west to east they hold
``u_tone0``, ``u_tone1``, the loop column, ``u_tone2`` and ``u_tone3``.
The clock mux sits in the north band above ``u_tone0``, next to the clock
pins, and the south pins lie below the loop column.

2 Views
=======

The hand-off views below are built by ``make handoff`` into
``build/handoff/LEVEL/``, where ``LEVEL`` is ``deneb_bfa`` or
``tone_chan``. None of them is kept in the repository, since every one is
rebuilt from the sources. The SPEF files come from the levels' sign-off
runs, which must exist before ``make handoff`` can finish (README, section
2).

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
========  ==================================  ==================================================

The final DEF of each level is not part of the hand-off. It stays in
``build/LEVEL/final/LEVEL.def``, and the LEF gives the same pin shapes.
The RTL, testbenches, constraints, flow scripts, sign-off configurations,
documents and run records are delivered in the repository itself, in the
folders listed in the README, section 3.

Each timing view is written in a session with one corner loaded and from
constraints without the slow library's driving cells, so that the fast view
carries the fast clock-to-output figures. The SPEF files are named by the
sign-off corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and they are copied from the sign-off runs named by
``SIGNOFF_RUN_tone_chan`` and ``SIGNOFF_RUN_deneb_bfa``. Those runs must
have timed the same layouts. ``make handoff`` copies the SPEF files as it
finds them, and only the views check stops on a block run of another DEF.
The SDC selects its mode from ``TIMING_MODE`` and calls the sign-off
command's procedure ``at_mean_arrival`` from the command's own
``sdc.tcl``, which it sources. That file is not part of the hand-off, so
the chip's timing session must provide the procedure.

The GDS top cell is ``deneb_bfa``. It holds the cell ``tone_chan`` four
times and the kit's SRAM and standard cells under the kit's own names.

The netlist keeps the antenna diodes, whose pins the SPEF of the same level
loads. ``make views-check`` reads the views as given here and times the
block from them in every mode and corner (*Deneb-BFA Netlist Verification*,
section 2.5). It reads the cell Liberty of the flow's platform, which the
layout and sign-off read, and the figures can differ from those of the
kit's own cell Liberty, whose tables are not the same.

3 Pins
======

The samples and both sample clocks enter on the north edge, above the east
end of ``u_tone0``. Every other signal pin is on the south edge below the
loop column. The east and west edges carry no signal pins. Each signal pin
is a rectangle of 0.20 um by 0.72 um on Metal2 or Metal4 that touches the
die edge, and the pins lie on a 0.84 um track grid, where a Metal2 and a
Metal4 pin often share one track.

The flow places the north pins between x = 25.16 and 1,471.00 um and the
south pins between x = 2,976.84 and 4,422.68 um. Their positions within
these windows follow the top's placement, so they move with each layout,
and 106 of the 152 signal pins of run L11 lie elsewhere than in release
1.1 (run R12). The table gives the signal pins by edge and layer, counted
from the final DEF of run L11, whose pin shapes the block's LEF repeats.
Positions are the pin centres along the edge.

======================================  =====  ======  ====  ====================
Ports                                   Edge   Layer   Pins  x (um)
======================================  =====  ======  ====  ====================
``adc_data[47:0]``                      north  Metal2  30    1,375.50 to 1,454.46
``adc_data[47:0]``                      north  Metal4  18    1,384.74 to 1,446.06
``clk_lr``, ``adc_valid``               north  Metal2  2     1,469.58, 1,470.42
``clk_hr``, ``adc_start``               north  Metal4  2     1,469.58, 1,470.42
``scan_in[7:0]``, ``scan_out[7:0]``     south  both    16    2,977.38 to 2,983.26
``*_rst_n``, ``scan_clk``               south  Metal2  4     3,197.46 to 3,215.94
``res_*``                               south  Metal2  33    3,224.34 to 3,367.98
``res_tdata[16]``, ``res_tdata[15]``    south  Metal4  2     3,330.18, 3,367.14
``ring_clk``, ``ring_s*``               south  Metal2  4     3,259.62 to 3,336.90
``ring_update``                         south  Metal4  1     3,266.34
``clk_sys``                             south  Metal2  1     3,273.06
``test_mode``                           south  Metal2  1     3,449.46
``scan_out[25:16]``                     south  Metal2  10    3,672.90 to 3,726.66
``scan_en``                             south  Metal2  1     3,688.02
``scan_in[25:16]``                      south  both    10    4,407.90 to 4,411.26
``ring_capture``                        south  Metal2  1     4,415.46
``scan_in[15:8]``, ``scan_out[15:8]``   south  both    16    4,416.30 to 4,422.18
======================================  =====  ======  ====  ====================

In all, 32 pins are on Metal2 and 20 on Metal4 at the north edge, and 76 on
Metal2 and 24 on Metal4 at the south edge. Of the scan pins, 21 are on
Metal4 and 31 on Metal2. The LEF, and the final DEF in the build, give the
position of every bit.
The LEF carries the antenna figures of every signal pin, and each input has
an antenna diode next to its pin. In run L11 the inputs other than the
clocks enter through the cells that timing repair left there:

* 63 through a ``sg13g2_buf_1`` and 14 through a ``sg13g2_buf_2``,
* ``test_mode`` through two ``sg13g2_buf_2``,
* ``scan_en``, ``sys_rst_n`` and ``res_tready`` through a larger buffer,
* five scan inputs through a delay cell of the hold repair.

4 Blockages
===========

The block's LEF abstract holds one obstruction on every metal layer, each
the whole outline. No chip wire may cross the block on any layer, and the
pins are reached only from outside the outline at the north and south
edges. The channels between the columns and the north band are inside the
obstructions and carry the top's own wires.

The table gives the obstructions of the LEF and the nearest drawn metal to
each edge of the outline, measured on the merged GDS of run L11. Only
Metal5 and TopMetal1 at the north edge differ from release 1.1 (0.38 and
6.93 um in run R12).

==========  ==============  ======  ======  ======  ======
Layer       Obstruction     West    East    South   North
==========  ==============  ======  ======  ======  ======
Metal1      whole outline   4.80    4.80    7.34    7.34
Metal2      whole outline   7.38    9.84    pins    pins
Metal3      whole outline   7.34    9.80    0.38    0.38
Metal4      whole outline   7.38    9.84    pins    pins
Metal5      whole outline   7.34    9.80    0.38    7.25
TopMetal1   whole outline   7.20    9.66    1.10    6.86
TopMetal2   whole outline   4.80    4.80    8.00    12.20
==========  ==============  ======  ======  ======  ======

Distances are in um. Signal routing in the block uses Metal2 to TopMetal1,
and TopMetal2 holds only the supply straps of section 5. The partitions'
own abstracts block Metal1 to TopMetal1 over their outlines, and the top's
TopMetal2 straps cross them. The cut layers have no obstruction in the
abstract.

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

The table gives the pin shapes in the final DEF and LEF of run L11, in um
from the block's lower-left corner. They are those of release 1.1.

=====  ======  ===========================  ===============================
Net    Straps  Centre y                     x
=====  ======  ===========================  ===============================
VDD    24      57.56 + 60 k, k = 0 to 23    4.80 to 7,395.36
VDD    1       10.00                        4.80 to 3,005.70 and 4,402.10
                                            to 7,395.36
VSS    25      27.56 + 60 k, k = 0 to 24    4.80 to 7,395.36
VSS    1       18.00                        4.80 to 3,005.70 and 4,402.10
                                            to 7,395.36
=====  ======  ===========================  ===============================

Each net thus has a strap every 60 um, with ``VDD`` 30 um above ``VSS``.
The two lowest straps are split above the south pin window. With the block
placed at (X, Y), the chip's ``VSS`` straps lie at Y + 27.56 + 60 k and
its ``VDD`` straps at Y + 57.56 + 60 k.

5.2 Block grid
--------------

The TopMetal2 straps feed the block's own grid and the partitions'
supply pins through TopVia2. The table gives the grid.

=================  =========  ==========  ============  ===============================
Layer              Width      Pitch       Direction     Serves
=================  =========  ==========  ============  ===============================
TopMetal2          4.00 um    60.00 um    horizontal    supply pins, chip's straps
TopMetal1          2.20 um    75.60 um    vertical      the top's cells
TopMetal1 (part.)  2.20 um    75.60 um    vertical      partition supply pins
Metal5             2.00 um    20.00 um    horizontal    SRAM supply pins on Metal4
Metal1             0.44 um    row         horizontal    cell rails
=================  =========  ==========  ============  ===============================

Each pitch is that of one net, with the straps of ``VDD`` and ``VSS``
alternating between. In the DEF of run L11 the TopMetal2 straps are joined
to the TopMetal1 straps below them by 2,400 TopVia2 arrays on ``VDD`` and
2,649 on ``VSS``, the partitions' pins included. The grid's straps and vias
are those of release 1.1 (run R12).

5.3 Drop and power
------------------

The static IR-drop limit of 3% per rail is shared between the levels,
1.5% inside each partition and 1.5% in the top's own grid, and the two
drops add. Sign-off measures each level from ideal supplies on its own
supply pins, so the drop of the chip's grid up to the block's pins is in
neither figure, and the 3% is taken up by the two levels of the block.

The table gives the figures of the partition's release run and of the
block's sign-off run on the layouts of run L11. The block's run left out
the drop check, so the drop of the top's grid and the sum of the levels are
release 1.1's (run R12, release runs of both levels) and were not measured
on release 2.0.

================================  ========  ============  =============
Figure                            Limit     Result        Run
================================  ========  ============  =============
static drop, partition            1.5%      0.070%        L11
static drop, top's grid           1.5%      0.160%        R12 (1.1)
static drop, sum of the levels    3%        0.232%        R12 (1.1)
power, block with partitions      .         125.07 mW     L11
power, one partition              .         25.19 mW      L11
================================  ========  ============  =============

The power is that of the workload testbench in mode ``hr`` at the typical
corner (1.20 V, 25 C). The partitions' share is taken from the partition's
own sign-off run, and the drop is static only. Release 1.1 drew 137.9 mW in
the block and 25.29 mW in each partition (run R12), and *Deneb-BFA Runs*,
record of B2, splits the change by unit and clock.

6 Clocks and resets
===================

6.1 Clock pins
--------------

The table gives the clock pins of run L11. The load is the pin
capacitance of the typical view of mode ``hr`` (``deneb_bfa_hr_typ.lib``),
written as the flow writes it from the final database of L11 and
sign-off's typical parasitics of that layout.

============  ======  ======  =========  ===========  ==========================
Pin           Edge    Layer   x (um)     Load (fF)    Period
============  ======  ======  =========  ===========  ==========================
``clk_hr``    north   Metal4  1,469.58   14.0         8.680 ns
``clk_lr``    north   Metal2  1,469.58   72.9         16.000 ns
``clk_sys``   south   Metal2  3,273.06   61.3         8.000 ns, 40.000 in shift
``ring_clk``  south   Metal2  3,259.62   26.2         40.000 ns
``scan_clk``  south   Metal2  3,206.70   10.9         40.000 ns, shift only
============  ======  ======  =========  ===========  ==========================

The chip must keep both sample clocks running whenever the clock source can
change, because a glitch-free mux cannot leave a stopped source. That
includes a core reset in mode ``lr``, which returns the source to
``clk_hr``.

6.2 Insertion delay
-------------------

The port budgets count from the mean clock arrival at the block's own
registers. The neighbors' registers that launch or capture the block's
ports must therefore be clocked that long after the clock reaches the
block's pin. In modes ``hr`` and ``lr``
``clk_core`` comes from ``clk_hr`` or ``clk_lr`` through the mux at the
north-west, and in mode ``shift`` from ``scan_clk`` on the south edge.

The table gives the arrivals as the clocks check of the block's sign-off
run times them on the layouts of run L11, in ns from the pin. Each is the
mean over the block's own registers of the clock. SRAM clock pins and the
partitions' registers are not among them.

======  ======  ============  ===========  ============
Mode    Corner  ``clk_core``  ``clk_sys``  ``ring_clk``
======  ======  ============  ===========  ============
hr      slow    4.875         0.387        1.511
hr      typ     3.097         0.246        0.967
hr      fast    2.113         0.166        0.658
lr      slow    4.863         0.387        1.511
lr      typ     3.090         0.246        0.967
lr      fast    2.105         0.166        0.658
shift   slow    5.204         0.387        1.511
shift   typ     3.369         0.246        0.967
shift   fast    2.342         0.166        0.658
======  ======  ============  ===========  ============

The ``clk_sys`` and ``ring_clk`` trees are the same in every mode. The
specification's window for ``clk_core`` is 4.3 to 5.1 ns from ``clk_hr``
or ``clk_lr`` at the slow corner in modes ``hr`` and ``lr``, and no limit
applies in ``shift``. The project's clock report, which takes in the
partitions' registers, puts every ``clk_core`` register of run L11 between
4.687 and 4.956 ns in mode ``hr`` and between 4.698 and 4.968 ns in mode
``lr`` at the slow corner, with a skew of 0.270 ns across the block and
0.096 ns within a partition. The six flops of the mux's enables and their
synchronizers, on ``clk_hr`` and ``clk_lr`` themselves, arrive at a mean
of 0.227 ns and 0.195 ns after their pins at the slow corner.

In the clocks check of sign-off the 62 port registers of ``clk_core`` lie
within 0.070 ns of the mean at the slow corner, against the
specification's 0.25 ns, the clock skew among the block's own registers is
at most 0.225 ns, and no clock pin has a slew above 84 ps at the typical
corner.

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
4. Send nothing to a port before the third rising edge of its clock after
   its reset rises.
5. Write the configuration through the ring (section 8) and start the
   stream with a trace start.

The table gives the figures behind these steps, from *Deneb-BFA
Specification*, sections 2.4 and 5.4, and *Deneb-BFA Interface*, section 6.

====================================  ============================================
Item                                  Requirement
====================================  ============================================
reset low time                        at least 320 ns, every clock running
first edge a domain acts on           third rising edge of its clock after release
ring commands after ``ring_rst_n``    the first two edges are ignored
core after ``core_rst_n``             no trace until the ring's configuration
                                      is applied
====================================  ============================================

The 320 ns cover a clock mux switch (8 periods of ``clk_lr``, 128 ns),
every synchronizer and the reset handshakes of the result FIFO in the
slowest mode. After a core reset the block accepts no trace until the ring
has sent its configuration again, which it does by itself once both the
core and the ring are out of reset. A beat offered on the result port stays
through a core reset until it is accepted, and only ``sys_rst_n`` withdraws
it.

6.4 Clock switch
----------------

A change of ``mode_lr`` moves the clock source when the update is
applied. That happens only between traces, once the pipeline has drained,
at the earliest 32 ``clk_core`` cycles after the last position of the last
accepted trace left the capture register. While an update is pending, a
trace that sees no valid beat for 64 cycles is cut, so that a stopped
stream cannot hold it back.

The table gives the switch figures of the clock switch simulation on the
layouts of run R12 (*Deneb-BFA Runs*, record of R10 to R12). They are
release 1.1's and were not measured on release 2.0, whose ``clk_core`` tree
differs from release 1.1's.

==============================  ==============================  =======================
Figure                          Limit                           Result
==============================  ==============================  =======================
switch time, both directions    8 ``clk_lr`` cycles (128 ns)    at most 68.3 ns
shortest ``clk_core`` phase     4.3 ns                          4.334 ns
``clk_core`` period after       source period within 50 ps      18 runs pass
==============================  ==============================  =======================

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

The table gives the worst setup and hold slack of every mode and corner in
ns, from the slack check of sign-off on the layouts of run L11, in the
partition's release run and the block's sign-off run. The block is timed
with the partitions' views.

======  ======  ===========  ==========  ===============  ==============
Mode    Corner  Block setup  Block hold  Partition setup  Partition hold
======  ======  ===========  ==========  ===============  ==============
hr      slow    +0.983       +0.271      +0.882           +0.222
hr      typ     +2.786       +0.154      +2.389           +0.122
hr      fast    +3.126       +0.084      +3.243           +0.059
lr      slow    +2.193       +0.271      +7.983           +0.222
lr      typ     +2.786       +0.154      +9.490           +0.122
lr      fast    +3.126       +0.084      +10.271          +0.059
shift   slow    +1.489       +0.271      +25.593          +0.222
shift   typ     +3.765       +0.154      +26.073          +0.122
shift   fast    +3.875       +0.084      +26.351          +0.059
======  ======  ===========  ==========  ===============  ==============

The block's worst setup in mode ``shift`` at the slow corner is the ring
reset pin's maximum delay of 8 ns, which ends at the enable of a copy of
the held copy's clock gate (*Deneb-BFA Runs*, record of L11).

Flat timing has not been run on the layouts of L11. On release 1.1's
layouts (run R12), with the partitions' routed netlists and the parasitics
of the release runs, it passed every register path in all nine pairs, with
setup at least +0.520 ns and hold at least +0.043 ns. Those figures are
release 1.1's and were not measured on release 2.0. Its port paths are
reported and not judged (section 13).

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

The table gives the chains of run L11, from the scan reports of both
levels (``scan_chains.rpt`` in
``build/LEVEL/orfs/reports/ihp-sg13g2/LEVEL/base/``), which the chain trace
of the project's scan check repeats on the final netlists. Chain *n* runs
from ``scan_in[n]`` to ``scan_out[n]``, and partition ``u_tone``\ *t*
holds chains 4 *t* to 4 *t* + 3, its own chains 0 to 3.

=======================  ==============  ============  =====================================
Chains                   Level           Shift clock   Flops
=======================  ==============  ============  =====================================
0, 4, 8, 12              partition       ``scan_clk``  375 each
1, 5, 9, 13              partition       ``scan_clk``  374 each
2, 6, 10, 14             partition       ``scan_clk``  375 each
3, 7, 11, 15             partition       ``scan_clk``  374 each
16 to 21                 top, clk_core   ``scan_clk``  685, 685, 685, 689, 680, 685
22                       top, clk_sys    ``clk_sys``   63
23 to 25                 top, ring_clk   ``ring_clk``  529, 528, 529
=======================  ==============  ============  =====================================

The longest chain holds 689 flops against the limit of 700 (687 in
release 1.1). The flops on ``clk_hr`` and ``clk_lr`` (the clock mux's
enables and their synchronizers) and the spare flops are on no chain. Only
shift is a mode of the constraints, so a capture cycle with ``test_mode``
high and ``scan_en`` low is not timed.

11 Fill and density
===================

Neither level is filled with metal fill. The block and the partitions are
delivered unfilled for the chip's own fill, and the merged GDS of run L11
holds no shape on any fill layer. The kit's density rules are not checked
at either level. The chip's fill must cover the block, over the partitions
as well as the top, on every layer that the density rules count, and
density is then checked at chip level.

Rows are filled with the kit's plain fill cells and hold no decap cells,
because those break rule M1.b of the kit. The partition uses
``sg13g2_fill_1`` and ``sg13g2_fill_2``. From release 3.1 the top places
the widest first (``sg13g2_fill_8``, then ``_4``, ``_2`` and ``_1``): each
fill cell draws an Activ stub on its substrate tie, and with a stub every
0.96 um two groups of the kit's extra DRC rules ran for hours on the
block's GDS (*Deneb-BFA Runs*, record of G1).

12 Spare cells and changes
==========================

12.1 Spare cells
----------------

Both levels carry groups of spare cells for a change in the metal layers
alone (*Deneb-BFA Specification*, section 7.6). A group is one row
segment, 29.76 um long, with one tie-low, one tie-high, a ``nand2``, a
``nor2``, an ``inv``, a ``buf``, a ``mux2`` and a ``dfrbp`` flop. Every
input but the flop's clock is on the group's tie nets, the clock is on the
tree and the outputs are open. A cell is named ``spare_CC_RR_NAME`` and its tie nets
``spare_CC_RR_low`` and ``spare_CC_RR_high``, where the group's grid point
lies at (CC + 0.5, RR + 0.5) x 200 um from the core's lower-left corner.

The table gives the groups of run R12 from the levels' ``spare_cells.rpt``
(in ``build/LEVEL/orfs/reports/ihp-sg13g2/LEVEL/base/``),
with the lower-left corner of each row in um from the level's own origin.

==========  ====  =========  ================================  ==========================
Level       RR    y (um)     Columns CC                        Flop clocks
==========  ====  =========  ================================  ==========================
partition   1     302.40     0 to 6                            gated ``clk_core``
partition   2     502.74     0 to 6                            gated ``clk_core``
partition   3     703.08     0 to 6                            gated ``clk_core``
block       0     105.84     18                                ``clk_core``
block       1     306.18     15 to 21                          ``clk_sys`` at 16
block       2     506.52     15 to 21                          ``clk_core``
block       3     706.86     15 to 21                          ``ring_clk`` at 16 and 17
block       4     907.20     18                                ``clk_core``
block       6     1,304.10   6, 7                              ``clk_core``
==========  ====  =========  ================================  ==========================

Flops not named otherwise are on ``clk_core``. The row of column CC
starts at x = 200 CC + 87.5 um in the partition and 200 CC + 89.9 um in
the block, rounded to the 0.48 um site grid. The partition has 21 groups
(168 cells, 2,362 um2) between its northern and southern SRAMs, and the top has 25
groups (200 cells, 2,812 um2), 23 in the loop column and 2 in the north
band. Each partition instance holds its own 21 groups, named
``u_tone``\ *t*\ ``/spare_CC_RR_NAME``.

12.2 The flow's change stage
----------------------------

After detailed routing, the flow's stage ``flow/common/eco.tcl`` times
modes ``hr``, ``lr`` and ``shift`` at both corners with sign-off's
parasitics and repairs what misses. It sizes cells first and adds buffers
where sizing cannot help, legalizes the changed cells, takes out and puts
back fill cells around them, routes the touched nets again and lists every
change in ``eco.rpt`` (beside the scan report). It repairs hold to 0.04 ns in the partition and
0.06 ns in the block, in up to three rounds. The stage adds and moves
cells, so it is a step of the layout flow and not a metal-only change.

In run R12 it left the partition unchanged, since nothing missed. In the
block it added three cells (``hold12921``, a ``sg13g2_dlygate4sd1_1``,
``hold12922``, a ``sg13g2_buf_2``, and ``hold12923``, a ``sg13g2_buf_1``)
for three hold endpoints of mode ``shift`` at the fast corner, whose worst
hold rose from +0.025 to +0.061 ns, and routed six nets again with no
routing fault.

12.3 Metal-only change
----------------------

A functional change after release is made first in the RTL, and then in
the released layout with spare cells alone. The base layers (every layer
below Metal1, contacts included) must not change, and no cell may be
added, moved, resized or removed, fill cells included. Only Metal1 to
TopMetal1 and the vias between them (Via1 to TopVia1) change, and in a
partition only Metal1 to Metal5 and Via1 to Via4, since its signal routing
ends at Metal5. TopVia2, TopMetal2 and the supply straps do not change.
ECO 1 (*Deneb-BFA Specification*, section 10) was the first such change,
made on the block of release 1.0 for release 1.1 (*Deneb-BFA Runs*, record
of E1). Its procedure is kept for the next change as the rules of section
12.4, which run the steps below on the block. They also keep TopMetal1 as
it was, by taking inputs only from nets with no wire there and routing
below it. The steps are:

1. Choose free groups near the logic to change, as the rules do
   (``spare_cells.rpt`` lists them all), with a flop only on the clock that
   its group gives it.
2. Read the level's routed database
   (``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/6_final.odb``) with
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

The procedures and ``make eco-plan`` were exercised on the block database
of release 1.0 as release 1.1's tree built it (``ECO_START`` set to it),
with ECO 1's plan restated in a scratch plan that is not kept. The dry run gave the five cheapest
choices and the eight register bits of the record of E1, the same groups,
nets and distances, and the netlist edit, made in memory and not written,
took the same 11 spare cells and touched the same 26 nets. Four bad plans
(an unknown register, a gate in an unstated role, a bit with no carrier
under the fanout limit, a new net with no driver) each stopped with its
own message. The picture script, run with the settings of
``eco-picture`` on the final DEF and report of E1, drew the picture of that
record byte for byte. The routing, antenna repair, extraction, timing,
writing of results, views and checks ran in E1 as parts of the script of
release 1.1. They have not run since they moved into these files, and
``make eco-metal`` has not been run.


13 Known limits
===============

The following are not checked, or are checked only in part.

* Density is checked at neither level. The release bars leave out the
  kit's extra DRC rules at both levels, and the sign-off runs of F6 passed
  DRC without them. Run on their own on release 2.0 (*Deneb-BFA Runs*,
  record of X1), they passed at the partition (862 rules) and left two
  Metal2 minimum-area markers inside ``u_tone0``'s outline at the block,
  at (721.04, 1073.74) and (784.88, 1073.74) um, with two of the block's
  nine rule groups unfinished. Their cause was not found.
* The drop is static, from ideal supplies on the pins, and the partitions'
  power is that of their Liberty and activity, so both are estimates.
* Flat timing judges the port paths against the mean clock arrival at the
  block's own registers, as sign-off's port budgets count them (*Deneb-BFA
  Runs*, record of H1, section 5). On release 3.1's layouts every port
  path passes in all nine mode-corner pairs, with hold at +0.125 ns or
  more.
* Hold across the partition boundary with the real clock skew is judged
  only by flat timing.
* A capture cycle of the scan test is not timed (section 10).
* The clock switch simulation does not model a late settling of a
  synchronizer's first stage, and its switch-time limit has been seen to
  fail only on a switch that never ends. A switch made by a configuration
  update is simulated only in the RTL.
* The views check compares the worst slack of each mode and corner with
  sign-off, not each path, and it times the block only. It checks
  blockages on the metal layers, not on the cut layers, and compares
  neither the LEF's antenna figures nor the Liberty's arcs and tables with
  anything. It runs only against a block sign-off run that ended SIGNOFF
  PASS.
* In the partition's release run of L11, five mutants survive, all in the
  clock gate's drain counter, as in release 1.1. In the block's release
  run of R12 one mutant survived that changes no output. The block's
  mutants of release 2.0 were not run in L11, so that figure is release
  1.1's.

14 The 1024x32 memory option
============================

Release 4.0 also delivers the block in a 1024x32 memory option
(*Deneb-BFA Specification*, section 13). Its ports, their function and
their timing budgets are those of the sections above, and its views are
built by ``make handoff MEMORY=1024x32`` into ``build/sram1024/handoff``,
from the option's own builds and sign-off runs under ``build/sram1024``.
The figures of this section were measured on the final layouts of run H3
(*Deneb-BFA Runs*, record of H1) and the option's sign-off runs on them.

14.1 Outline and macros
-----------------------

The table gives the option's outline. Coordinates are in um from the
lower-left corner of the die.

=========================  ============================================  ======
Item                       Value                                         Orient
=========================  ============================================  ======
die                        6,304.32 x 1,262.52 (7,959,330 um2)           .
core                       (4.80, 7.56) to (6,299.52, 1,254.96)          .
sites                      0.48 x 3.78, 330 rows in the core             .
``u_tone0``                lower left (20.16, 60.48)                     N
``u_tone1``                lower left (1,399.52, 60.48)                  N
``u_tone2``                lower left (3,544.80, 60.48)                  N
``u_tone3``                lower left (4,924.16, 60.48)                  N
each partition             1,359.36 x 1,020.60                           .
loop column                (2,778.88, 7.56) to (3,524.80, 1,081.08)      .
loop column SRAMs          lower left (2,809.095, 691.93)                N
                           lower left (2,809.095, 7.56)                  FS
north band                 above y = 1,081.08, over all five columns     .
=========================  ============================================  ======

The block holds 10 SRAMs ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49 x
385.37 um), two in each partition at (2.40, 631.45) N and (2.40, 3.78) FS
of the partition, and two in the loop column. The chip sees only the
block's abstract. Each SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on
Metal4 are joined inside the block by Metal5 straps of the SRAM grid to
TopMetal1, as in section 5.2, so the SRAMs need no supply hookup of their
own. Their BIST ports are tied inside the block and are not brought out.

14.2 Pins
---------

The option keeps every port name, direction, layer and edge. The table
gives where the pins lie on H3's DEF.

======================================================  =====  ======================
Pins                                                    Edge   x (um)
======================================================  =====  ======================
``adc_data``, ``adc_valid``, ``adc_start``,             north  1,262.10 to 1,373.82
``clk_hr``, ``clk_lr``
``scan_in``, ``scan_out``, ``ring_capture``,            south  2,784.18 to 3,516.66
``scan_en``, ``scan_clk``, ``test_mode``
``res_*``, ``clk_sys``, ``ring_*``, resets              south  3,495.66 to 3,519.18
======================================================  =====  ======================

14.3 Supply pins and drop
-------------------------

The supply pins are horizontal TopMetal2 straps 4 um wide, as in section
5.1, cut to the option's outline.

=====  ======  ===========================  ===============================
Net    Straps  Centre y                     x
=====  ======  ===========================  ===============================
VDD    20      57.56 + 60 k, k = 0 to 19    4.80 to 6,299.52
VDD    1       18.00                        4.80 to 2,778.90 and 3,532.70
                                            to 6,299.52
VSS    21      27.56 + 60 k, k = 0 to 20    4.80 to 6,299.52
=====  ======  ===========================  ===============================

With the block placed at (X, Y), the chip's ``VSS`` straps lie at
Y + 27.56 + 60 k and its ``VDD`` straps at Y + 57.56 + 60 k, as for the
released build. The table gives the option's drop and power from its
sign-off runs on H3.

================================  ========  ============
Figure                            Limit     Result
================================  ========  ============
static drop, partition            1.5%      0.072%
static drop, top's grid           1.5%      0.097%
power, block with partitions      134.0 mW  128.83 mW
power, one partition              .         26.07 mW
================================  ========  ============

The power is that of the workload testbench in mode ``hr`` at the typical
corner. The sign-off power check prices the loop's SRAMs at 1.568 mW where
their access energy gives 4.328 mW (record of H1, section 6), so the chip's
budget should allow 131.6 mW for the block.

14.4 Clocks and timing
----------------------

The clock pins, modes, resets and port budgets are those of sections 6 and
9. In the option each SRAM's read clock pin is clocked one tree level
ahead of its leaf, so the SRAM clock pins are the earliest ``clk_core``
sinks inside each partition, and the write clock pin of the loop's upper
SRAM the earliest of the top. The clock report of H3 gives the insertion
and skew that the option's targets judge (README, section 1).
