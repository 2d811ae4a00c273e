.. ============================================================================
.. verification.rst
.. Netlist checks of scan, clock switch and clock tree
.. ============================================================================

==============================
Deneb-BFA Netlist Verification
==============================

1 Design
========

Deneb-BFA is checked at the gate level by the sign-off command and by three
checks of the project's own, which read the layout netlists of the block
``deneb_bfa`` and of the partition ``tone_chan``. The scan chains are
shifted in simulation, the clock mux is switched in simulation with the
layout's delays, and the clock arrivals of ``clk_core`` are reported from
flat timing of both levels. The latency of 27 cycles is measured by the
block testbench and is not repeated here.

Every check is a make target of ``checks.mk`` that fails on a bad result,
and each has a bad input in ``tests/cases/`` that it must fail. The tools
behind the targets are given in *Tools*, section 2. Every session and
simulation runs on 3 threads with fixed seeds.

2 Checks
========

2.1 Scan shift
--------------

The chains are traced in the netlist from each ``scan_in`` port through
buffers, inverters and the scan inputs (``SCD``) of the scan flops to a
``scan_out`` port. At the block the trace passes through the partition
instances with the partition's own chains. A chain that forks, ends
nowhere or leaves a scan flop off every chain stops the trace. The clock of
each chain is the one that the constraints give its flops in mode
``shift``, followed from a generated clock back to its source port, and
every flop of a chain must have the same one.

The testbench holds ``test_mode`` and ``scan_en`` high and the resets
inactive. It pulses one clock at a time with a 40 ns period and shifts a
random pattern of the chain length plus 64 bits into every chain of that
clock. Each bit must appear at the chain's output after exactly the traced
length, and every chain of the other clocks must hold its output while the
clock is pulsed, which catches a chain that crosses into another domain.
By default the cells are timed by the layout's SDF at the typical corner
(``SCAN_CORNER``), and ``none`` runs them without delays.

2.2 Clock switch
----------------

The block netlist runs with ``clk_hr`` (8.68 ns) and ``clk_lr`` (16 ns) at
50% duty, with ``clk_lr`` started at an offset of 0, 1.3, 2.9, 4.1, 5.7 or
7.3 ns, one simulation for each offset and corner. After the resets and the
apply of the configuration that the ring sends again after a core reset,
four round trips from ``clk_hr`` to ``clk_lr`` and back are made, and one
more switch to ``clk_lr`` is undone by a core reset. Each switch starts at a
different phase of the two sources.

The select register ``u_seq.sel_lr`` is loaded by forcing its ``D`` pin for
one edge of its own clock, after which its hold path keeps the new value.
The register ring and the sequencer's apply are therefore not part of the
forced switches.

Phases are measured at ``u_clkmux/u_test_mux/u_cell/Y``. A switch is timed
from the change of the select register to the first rising edge of
``clk_core`` with only the new source's enable high. After the switch, four
periods of ``clk_core`` must equal the new source's period within 50 ps.

2.3 Clock report
----------------

The block is timed flat, with the netlist of every partition instance and
the partition's SPEF read at its instance path, in modes ``hr`` and ``lr``
at the slow and fast corners. The partition is also timed alone. The
arrival of the rising clock edge is read at every register and SRAM clock
pin, with the constraints' clocks propagated and their 5% derates taken
off.

The port-path registers are those reached from the inputs ``adc_*``,
``res_tready`` and ``ring_si/shift/update/capture`` and those that reach the
outputs ``res_tdata/tvalid/tlast`` and ``ring_so``. In the placed block these
are 50 ADC capture registers, 44 result and FIFO read registers and 1,512
ring registers. The mean arrival of a clock is taken over the block's own
registers of that clock, without SRAM pins and partitions.

2.4 Limits
----------

The limits of the checks are given in the table. They come from
*Deneb-BFA Specification*, sections 5.3, 7.3 and 7.4, *Deneb-BFA Timing
Constraints*, section 5.1, *Deneb-BFA Integration Notes*, section 3, and
*Deneb-BFA Design Review*, item 10.

==============================  ==========================================  ===================
Figure                          Limit                                       Corners
==============================  ==========================================  ===================
scan shift                      every bit after exactly the chain length    typical
``clk_core`` phase              at least 4.3 ns                             slow, typical, fast
switch time                     at most 8 ``clk_lr`` cycles (128 ns)        slow, typical, fast
insertion delay                 4.3 to 5.1 ns from ``clk_hr`` and           slow
                                ``clk_lr``, modes ``hr`` and ``lr``
skew across the block           at most 0.8 ns                              slow, fast
skew in each partition          at most 0.5 ns                              slow, fast
port-path registers             within 0.25 ns of their clock's mean        slow, fast
==============================  ==========================================  ===================

3 Running
=========

The targets are listed below. Each one fails if a check fails or cannot
run.

========================  =====================================================================
Target                    Work
========================  =====================================================================
``netlist-checks``        ``scan-shift``, ``clock-switch`` and ``clock-report``
``scan-shift``            scan shift of the partition and of the block with its partitions
``clock-switch``          clock switch of the block at every corner and offset
``clock-report``          clock report of the partition and of the flat block
``check-netlist-cases``   the bad inputs of section 5, each of which must fail
========================  =====================================================================

The inputs are chosen by the make variables below. The layout files are
only read, and a missing one stops the target.

===================  ==================  ===================================================
Variable             Default             Use
===================  ==================  ===================================================
``PART_STAGE``       ``6_final``         stage of the partition's netlist, layout and SPEF
``BLOCK_STAGE``      ``3_5_place_dp``    stage of the block's netlist and layout
``BLOCK_SPEF``       empty               block SPEF, estimated from placement when empty
``SCAN_CORNER``      ``typ``             SDF corner of the scan shift, or ``none``
``SWITCH_CORNERS``   ``slow typ fast``   SDF corners of the clock switch, or ``none``
``SWITCH_OFFSETS``   six offsets         ``clk_lr`` offsets in ps
===================  ==================  ===================================================

When the block is routed, the same targets run with
``BLOCK_STAGE=6_final BLOCK_SPEF=<block SPEF>``, and the clock report then
loses its estimate label.

4 Results
=========

The runs below were made on the routed partition of run R1 and the placed
block of run T2 (*Deneb-BFA Runs*). SDF and SPEF files of a corner use the
wire values of the flow platform at every corner.

==========  ==========================================  ==============================  ========
Run         Target and input                            Result                          Verdict
==========  ==========================================  ==============================  ========
N1          ``scan-shift-tone_chan``, R1, typical SDF   4 chains (375, 375, 375, 373)   PASS
N2          ``scan-shift-deneb_bfa``, T2 and R1,        25 of 26 chains wrong           FAIL
            typical SDF
N3          ``scan-shift-deneb_bfa``, T2 and R1,        26 chains, every bit right      PASS
            no delays
N4          ``clock-switch``, T2, three corners         no ``clk_core`` edge at the     FAIL
                                                        test NAND pair
N5          ``clock-switch``, T2, no delays             switches of 54.6 to 69.0 ns,    PASS
                                                        phases 4.340 ns
N6          ``clock-report-tone_chan``, R1              skew 0.077 ns slow,             PASS
                                                        0.038 ns fast
N7          ``clock-report-deneb_bfa``, T2 estimate     no figure meaningful            FAIL
N8          ``check-netlist-cases``                     4 bad inputs caught             PASS
==========  ==========================================  ==============================  ========

The table gives the chains found in N3. Chains 0 to 15 are those of the
partitions, four for each of ``u_tone0`` to ``u_tone3``.

===========  ============  =======  ============  ===============
Chains       Clock         Flops    Bits checked  Wrong bits
===========  ============  =======  ============  ===============
0 to 15      ``scan_clk``  373-375  374-376       0
16 to 21     ``scan_clk``  684-685  64-65         0
22           ``clk_sys``   63       64            0
23 to 25     ``ring_clk``  528-529  64-65         0
===========  ============  =======  ============  ===============

The block has no clock tree yet. Its test NAND pair drives 4,109 register
clock pins, 8 SRAM clock pins and the four partition clock ports directly,
so its SDF delay
is 38.7 ns rising and 65.6 ns falling at the slow corner and 12.6 and
25.0 ns at the fast corner. Every 4.34 ns phase is swallowed, and N4 saw
no edge at the probe although ``en_hr`` rose as it should. The same net
makes N2 fail on every ``scan_clk`` and ``ring_clk`` chain, with pulse
width violations at the ring's flops, while the ``clk_sys`` chain (63
flops) shifts correctly. In N7 the timer extrapolates far outside the
cells' tables, and the arrivals of about 8.6 x 10\ :sup:`8` ns at the
slow corner are no estimate of the tree. These runs will be repeated on the
block's clock tree and routed layout.

N5 runs the mux without delays, so it shows the handshake and the source
periods only. Its ten switches at each offset took 3.4 to 4.3 ``clk_lr``
cycles. In N6 the partition's insertion delay from its ``clk_core`` port is
0.982 to 1.059 ns at the slow corner and 0.421 to 0.459 ns at the fast
corner, over 1,506 register and SRAM clock pins, in both modes.

5 Bad inputs
============

The table gives each bad input and the failure that its target must
report. All four were caught in run N8.

=============================================  ======================  ==========================================
Bad input                                      Target                  Failure
=============================================  ======================  ==========================================
``tone_chan_scan_enable_low.sed``: one flop    ``scan-shift-fails``    64 wrong bits on chain 2
with ``SCE`` tied low
``deneb_bfa_enable_rising.sed``: ``en_hr``     ``clock-switch-fails``  high phase of 0.000 ns
clocked on the rising edge of ``clk_hr``
``deneb_bfa_lr_enable_stuck.sed``: ``en_lr``   ``clock-switch-fails``  no ``clk_core`` from the new source
held low
``tone_chan_clock_leaf_load.awk``: 0.5 pF on   ``clock-report-fails``  skew 0.590 ns over 0.5 ns
one clock leaf of the partition
=============================================  ======================  ==========================================

6 Not yet checked
=================

The following are not yet checked, or are checked only in part.

* The clock switch with delays, the block's scan shift with delays and the
  block's clock report, which all wait for the block's clock tree (N2, N4
  and N7 fail for that reason).
* The clock switch cases run without delays, for the same reason.
* The switch-time limit of 8 ``clk_lr`` cycles has been seen to fail only
  on a switch that never ends, not on one that ends late.
* The forced select leaves out the ring and the apply. Switches made by a
  configuration update are simulated only in the RTL, by the block
  testbench's case ``lr_switch``.
* All corners use one set of wire values, and the SDF's largest values are
  simulated, so hold in the scan chains is not checked with the fastest
  wires.
* The port-path window uses a mean over the block's own registers. The
  sign-off command's own reading of the mean may differ.
