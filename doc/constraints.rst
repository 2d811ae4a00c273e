.. ============================================================================
.. constraints.rst
.. Timing modes, port budgets and exceptions
.. ============================================================================

============================
Deneb-BFA Timing Constraints
============================

1 Design
========

Deneb-BFA is timed at two levels, the block ``deneb_bfa`` and the hardened
partition ``tone_chan``, in the three modes of *Deneb-BFA Specification*,
section 5.2. All three modes close on one layout. Each level has one
constraint file, ``constraints/deneb_bfa.sdc`` and
``constraints/tone_chan.sdc``, which serves every mode. The modes share their
clocks, environment, port budgets and crossing bounds, and differ only in the
source and period of ``clk_core``, the period of ``clk_sys``, the case
analysis and the ADC budget. One file per level keeps these common parts
from drifting apart. The capture cycle of the scan test has a file of its
own, which no flow step reads (section 9).

The variable ``TIMING_MODE`` (``hr``, ``lr`` or ``shift``) selects the mode.
Sign-off sets it in each ``[[mode]]`` entry, and the flow sets it in its
environment. Without it the main mode ``hr`` is read, and an unknown name
stops the read with an error.

Setup uncertainty is 3% of each clock's period and hold uncertainty is
50 ps. Cell and net delays are derated by 5% early and late. The SRAM
``RM_IHPSG13_2P_512x32_c2_bm_bist`` has slow and fast Liberty views, so no
typical-only derate applies. Inputs are driven by ``sg13g2_buf_4``, and
outputs carry 10 fF at the block and 20 fF at the partition.

2 Clocks
========

The clocks are listed below with their period in each mode. The sources are
asynchronous to each other.

============  =====================================  ========  ========  ========  ===========
Clock         Defined at                             hr (ns)   lr (ns)   shift     Setup unc.
============  =====================================  ========  ========  ========  ===========
``clk_hr``    port                                   8.680     8.680     8.680     0.261
``clk_lr``    port                                   16.000    16.000    16.000    0.480
``clk_core``  test mux output, generated             8.680     16.000    40.000    3% of period
``clk_sys``   port                                   8.000     8.000     40.000    3% of period
``ring_clk``  port                                   40.000    40.000    40.000    1.200
``scan_clk``  port, shift only                                           40.000    1.200
============  =====================================  ========  ========  ========  ===========

``clk_core`` is a generated clock of the selected source at the output of
the test NAND pair (``u_clkmux/u_test_mux/u_cell/Y``). It is declared
combinational, so its latency follows the clock path through the NAND gates
and never the clock-to-output of the enable flops. In the partition
``clk_core`` is a primary clock on its port, and the clock gate of
``tc_clock_ctl`` passes it to the registers under the same name.

3 Modes
=======

The case analysis of each mode is given in the table, with the master of
``clk_core``. In the functional modes the NAND gate of the unused source is
held at its idle output.

=========  ==============  =============  ===========  ========================  ========================
Mode       Master          ``test_mode``  ``scan_en``  ``u_nand_hr/u_cell/Y``    ``u_nand_lr/u_cell/Y``
=========  ==============  =============  ===========  ========================  ========================
``hr``     ``clk_hr``      0              0            free                      1
``lr``     ``clk_lr``      0              0            1                         free
``shift``  ``scan_clk``    1              1            free                      free
=========  ==============  =============  ===========  ========================  ========================

The enable flops themselves are left free. The live enable therefore keeps
the clock gating check that the timer infers at its NAND gate (the enable
must change while its clock is low), and both enables stay visible where they
cross to the other source's synchronizer and to the running-source
synchronizers. In ``shift`` the test mux blocks both sources, and the gating
checks of both NAND gates are reported. A switch of source is not timed in
any mode. Its phases are the subject of the switching simulation.

The source that drives ``clk_core`` is the same clock as ``clk_core``. Paths
between the two (the select into that source's synchronizer, and its
running-source flag back) are timed as ordinary single-cycle paths. Because
the enable flops sit before the clock tree and the running-source
synchronizers after it, the flag path needs hold repair of up to the tree's
insertion delay less half a period.

4 Block ports
=============

The budgets of the block's ports are listed below. They count from the mean
clock arrival at the block's registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``). The figures of ``adc_*``, the result outputs and the ring are those
of *Deneb-BFA Interface*, section 1.1.

=================================  ===========  ========  ===============  ===============
Ports                              Clock        Modes     Input (ns)       Output (ns)
=================================  ===========  ========  ===============  ===============
``adc_valid/start/data``           clk_core     hr        0.5 to 3.9
``adc_valid/start/data``           clk_core     lr        0.5 to 7.2
``adc_valid/start/data``           clk_core     shift     0.5 to 7.2
``res_tdata/tvalid/tlast``         clk_sys      all                        0.0 to 4.0
``res_tready``                     clk_sys      all       0.0 to 4.0
``ring_si/shift/update/capture``   ring_clk     all       0.0 to 16.0
``ring_so``                        ring_clk     all                        0.0 to 16.0
``scan_in``, ``scan_out``          chain's      all       25% of period    25% of period
``core/sys/ring_rst_n``            none         all       8.0 bound
``test_mode``, ``scan_en``         none         all       case analysis
=================================  ===========  ========  ===============  ===============

In ``shift`` the tester holds the ADC pins, which keep the ``lr`` budget so
that no input goes untimed. The result and ring ports keep their budgets in
every mode.

Each scan port is timed on the clock of the register at its end of the
chain, which the constraint file finds in the stitched netlist, because the
block's own chains shift on ``clk_sys`` and ``ring_clk`` as well as
``clk_core`` (*Deneb-BFA Specification*, section 7.3). A port that reaches no
such register, such as a partition's chain or any chain before stitching,
is timed on ``clk_core``. The budget is 10 ns at the 25 MHz shift rate.
Scan ports keep the same share in the functional modes, where only
``scan_out`` carries paths.

5 Partition budgets
===================

5.1 Delays used
---------------

The partition's budgets are the top's share of each cycle, counted from the
mean clock arrival at the partition's registers. They are built from the
delays in the table, which were taken from OpenSTA with the kit's slow and
fast Liberty on a ``sg13g2_dfrbp_1`` driving two ``sg13g2_buf_8`` stages of
95 fF each (0.5 mm of Metal3 and the next input), and from the Metal3 RC of
the flow platform (1.54 ohm/um, 0.183 fF/um).

==========================================================  ===========
Delay                                                       Value
==========================================================  ===========
Clock-to-output of a register, slow corner                  0.31 ns
Buffer stage driving 0.5 mm of Metal3, slow corner          0.18 ns
RC of 0.5 mm of Metal3                                      0.035 ns
Repeated wire, slow corner                                  0.44 ns/mm
Clock-to-output of a register, fast corner                  0.14 ns
Skew allowed between a top register and the partition       0.8 ns
==========================================================  ===========

5.2 Budgets
-----------

The distances follow the floorplan of *Deneb-BFA Specification*, section 7.
The distribution registers of the top sit in the north band right above
each partition, 0.1 to 0.3 mm of wire from the partition's north pin
window. The pin windows lie in the middle of the columns, whose pitch is
1.48 mm, and the loop's return registers at the loop column's window. So
``u_tone1`` and ``u_tone2`` are one pitch (1.48 mm) from them and ``u_tone0``
and ``u_tone3`` two (2.95 mm), with up to 0.15 mm more through the band. The
working configuration and the core reset synchronizer lie in the loop column
or the band, whose far corner is about 5 mm of wire from the window of
``u_tone0``. Each budget is the path delay at the slow corner with the 5%
derate, plus 0.8 ns of skew, rounded up to 0.5 ns.

The table gives the budgets.

==============================  ==========================  ============  =========  ========
Ports                           Top end                     Path (ns)     Max (ns)   Min (ns)
==============================  ==========================  ============  =========  ========
``smp_*``, ``seq_*`` (in)       distribution registers      0.50          1.5        0.0
``cfg_*`` (in)                  working configuration       2.64          3.5        0.0
``core_rst_n`` (in)             reset synchronizer, tree    3.2           4.0        0.0
``amp_*`` (out)                 return register, setup      1.55          2.5        0.0
``scan_in``, ``scan_out``       top scan ports              0.3           30%        0.0
==============================  ==========================  ============  =========  ========

The same figures hold in every mode, since they are cell and wire delays.
In ``hr`` the partition keeps 6.9 ns from a stream input to its input
register, 4.9 ns from ``cfg_tone_freq`` to the oscillator's registers,
5.9 ns from its output register to ``amp_*`` and 4.4 ns for its reset tree
and recovery. The scan budget covers the top's quarter of the period and its
feedthrough to the partition's south pin window.

``core_rst_n`` is released by the top's synchronizer in ``clk_core``, so it
is timed as a synchronous input with recovery and removal in every mode. In
``shift`` the top passes the pin through and bounds it there.

The minimum of 0.0 ns lies below the fast clock-to-output of the top's
registers. Hold across the boundary with the real clock skew is not judged
by either level's sign-off. The project's flat timing of both levels judges
it (*Deneb-BFA Netlist Verification*, section 2.4).

6 Exceptions
============

The exceptions of the block are listed below. Every bound is the
specification's limit of 8.0 ns, set with ``-ignore_clock_latency`` and
paired with a hold false path. The partition has no exception beyond its
case analysis.

====================================================  ===========  =====================================================
Exception                                             Modes        Reason
====================================================  ===========  =====================================================
case analysis on ``test_mode`` and ``scan_en``        all          static test pins that select the mode
case analysis on the unused NAND's output pin Y       hr, lr       one master for ``clk_core``
generated clock ``clk_core`` at the test mux          all          one name for the core's registers in every mode
bound on the three reset pins                         all          asynchronous pins released through synchronizers
``clk_core`` to and from ``clk_sys``                  all          result FIFO pointers, words and foreign resets
``clk_core`` to and from ``ring_clk``                 all          held configuration and status with their handshakes
``clk_hr`` to and from ``clk_lr``                     all          each mux enable into the other source's synchronizer
``clk_core`` to and from ``clk_lr``                   hr, shift    select into the ``clk_lr`` synchronizer, flag back
``clk_core`` to and from ``clk_hr``                   lr, shift    select into the ``clk_hr`` synchronizer, flag back
====================================================  ===========  =====================================================

There is no multicycle path, no full false path, no clock group and no
disabled arc at either level. No hold false path lies inside one clock,
since each pairs clocks of unrelated sources. The 8.0 ns bound is below one
``clk_sys`` period and one ``clk_hr`` period, so the bits of a Gray pointer
reach their synchronizer within one cycle of each other.

7 Crossings
===========

Every crossing of *Deneb-BFA Specification*, section 5.5, and every
asynchronous input has a ``[[crossing]]`` entry in the block's sign-off
configuration. The entries are listed below. The registers are named as in
the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 30 35 15

   * - Data
     - From
     - To
     - Scheme
   * - reset pins
     - ``core_rst_n``, ``sys_rst_n``, ``ring_rst_n``
     - their own reset synchronizers
     - reset
   * - reset pins in ``shift``
     - the same pins
     - every register of the domain, through the bypass
     - other
   * - ring reset seen by the core
     - ``ring_rst_n``
     - ``u_ring.u_sync_ring_rst``
     - synchronizer
   * - foreign resets
     - ``u_rst_core.u_sync``, ``u_rst_sys.u_sync``
     - ``u_fifo.u_sync_sys_rst``, ``u_fifo.u_sync_core_rst``
     - reset
   * - FIFO pointers
     - ``u_fifo.wr_gray``, ``u_fifo.rd_gray``
     - ``u_fifo.g_ptr_sync[*]``, three stages
     - synchronizer
   * - results
     - ``u_fifo.g_entry[*].word``
     - ``u_axis.res_tdata``, ``u_axis.res_tlast``
     - qualified
   * - transfer requests and acknowledges
     - ``u_ring.update_req``, ``update_ack``, ``resend_req``, ``status_req``, ``u_sync_status_req``
     - the ring's ``u_sync_*`` synchronizers
     - synchronizer
   * - configuration
     - ``u_ring.cfg_held``
     - ``u_ring.cfg_stage``, through its clock gate
     - qualified
   * - status
     - ``u_ring.status_hold``
     - ``u_ring.status_copy``
     - qualified
   * - mux enables
     - ``u_clkmux.en_hr``, ``u_clkmux.en_lr``
     - the other request synchronizer and the running-source synchronizers, gated by ``u_seq.sel_lr``
     - synchronizer
   * - clock select
     - ``u_seq.sel_lr``
     - ``u_clkmux.u_sync_hr``, ``u_clkmux.u_sync_lr``, gated by the enables
     - synchronizer

In ``shift`` the reset synchronizers pass their pins straight through, so a
reset pin reaches every register of its domain. The tester holds the resets
inactive while the chains shift, and that entry is taken on its reason
alone.

The crossings check finds the enable and select crossings in ``hr`` and
``lr`` as well as in ``shift``, because the case values sit on the NAND
outputs and leave the enable nets free.

8 Early sign-off
================

The early runs were made on the current RTL and the flow's placed layouts.
The table gives their verdicts.

==========  ======================================  ==========================================  ================
Level       Input                                   Configuration                               Verdict
==========  ======================================  ==========================================  ================
tone_chan   placed layout of the flow (DEF)         project                                     SIGNOFF PARTIAL
deneb_bfa   placed layout of the flow (DEF)         project                                     SIGNOFF FAIL
deneb_bfa   the same layout                         project with a ``[[macro]]`` for            SIGNOFF PARTIAL
                                                    ``tone_chan`` that gives its LEF
==========  ======================================  ==========================================  ================

The partition passed lock, sdc (29 items), constrained (26) and exceptions
(3) in ``build/signoff-early-tone_chan``, with 10,560 timed endpoints. The
block's run in ``build/signoff-early-deneb_bfa`` could not read its layout,
because the configuration has no ``[[macro]]`` for the partition
(``ODB-0092 unknown library cell referenced (tone_chan) for instance
(u_tone0)``), so placement, sdc, constrained and exceptions ended in an
error. With a LEF-only entry for the partition the block passed sdc (36),
constrained (16) and exceptions (3). Neither block run had the partition's
Liberty, so paths into and out of ``u_tone0`` to ``u_tone3`` were not judged.

The crossings check was also run with that entry. On a netlist synthesized
from the RTL without scan it passed all 17 items. On the placed layout it
failed one item, because the ``clk_sys`` scan chain leaves through
``scan_out[22]`` from the middle stage of a pointer synchronizer::

    fail synchroniser/u_fifo.wr_gray: u_fifo.wr_gray[4] to
    u_fifo.g_ptr_sync[4].u_sync_wr.stage[0]: stage 2 of 3
    (u_fifo.g_ptr_sync[4].u_sync_wr.stage[1]) must feed one flip-flop of its
    own clock and nothing else, and feeds scan_out[22],
    u_fifo.g_ptr_sync[4].u_sync_wr.stage[2]

This is a fault of the chain order, not of the constraints. With the chains
stitched, ``shift`` only shifts and is not searched.

9 Capture cycle
===============

9.1 Held pins
-------------

A capture cycle of the scan test is timed apart from the three modes, with
constraints of its own in ``constraints/deneb_bfa_capture.sdc``. Neither
the flow nor sign-off reads that file, so it changes no layout. The
project's capture timing reads it (*Deneb-BFA Netlist Verification*,
section 2.12).

In a capture cycle ``test_mode`` is high and ``scan_en`` is low, so every
scan flop takes its functional input. The test mux passes ``scan_clk`` as
``clk_core``, each reset synchronizer passes its pin through, the
partitions' clock gates are open and the top's gates of the ring and the
result FIFO follow their enables (*Deneb-BFA Specification*, section 11.2).
The pins are held as the table gives.

==================================  ===========================  ====================================
Pins                                Capture cycle                Constraint
==================================  ===========================  ====================================
``test_mode``                       high                         case analysis 1
``scan_en``                         low                          case analysis 0
``core/sys/ring_rst_n``             high                         case analysis 1
``clk_hr``, ``clk_lr``              low                          case analysis 0
``scan_clk``                        one pulse in group 1         clock of 40 ns, ``clk_core`` behind
                                                                 the test mux
``clk_sys``, ``ring_clk``           one pulse each in group 2    clocks of 40 ns
other inputs and outputs            driven and strobed           the budgets of ``shift`` (section 4)
==================================  ===========================  ====================================

The six registers of ``clk_hr`` and ``clk_lr`` are on no chain and never
clock in the test. Their data pins and those of the first stages of the
two running-source synchronizers, whose only data comes from the held
enables, are the eight endpoints that the capture leaves untimed. They are
listed in ``tests/capture/unconstrained.txt``.

9.2 Capture groups
------------------

Each capture cycle pulses one group of clocks once and holds the other
group low. Group 1 is ``scan_clk`` alone, and group 2 is ``clk_sys`` with
``ring_clk``. A capture pulse comes at least one period (40 ns) after the
last shift edge of every clock, and the next shift edge at least one
period after the pulse. Data that crosses from one group to the other is
therefore launched at the last shift edge and stays steady through the
other group's capture pulse.

``scan_clk`` pulses alone because the tree of ``clk_core`` starts behind
the test mux and reaches the block's registers long after the trees of
``clk_sys`` and ``ring_clk``. The table gives the mean arrivals at the
block's own registers at the slow corner, and the hold that the crossings
into ``clk_core`` would have if both groups pulsed together, measured on
release 4.1's blocks in runs N36 and N37 (*Deneb-BFA Netlist Verification*,
section 4). On release 4.3's blocks (run V3) the same crossings would miss
hold by up to 4.4 ns (512x32) and 4.1 ns (1024x32) at the same 5 and 707
endpoints.

=========  ============  ===========  ============  =======================  ========================
Build      ``clk_core``  ``clk_sys``  ``ring_clk``  ``clk_sys`` to core      ``ring_clk`` to core
=========  ============  ===========  ============  =======================  ========================
512x32     5.844 ns      0.361 ns     1.552 ns      -5.173 ns, 5 endpoints   -4.340 ns, 707 endpoints
1024x32    7.932 ns      0.483 ns     1.599 ns      -7.315 ns, 5 endpoints   -6.453 ns, 707 endpoints
=========  ============  ===========  ============  =======================  ========================

In the 512x32 build the five are the first stages of the read-pointer
synchronizers of the result FIFO, and the 707 are 705 bits of the staging
copy of the configuration and the first stages of the ring's update
request and status acknowledge synchronizers. ``clk_sys`` and ``ring_clk``
share no path, so they pulse together.

``scan_en`` changes at the clocks' falling edge, 20 ns after the rising
edge at the pins, once after the last shift pulse and once before the next
shift pulse. Capture timing frees it and times it from that edge to every
scan flop and clock gate, with setup at the following pulse and hold at
the pulse before. In both builds and at every corner it may change from
4.13 to 35.66 ns after the rising edge (run V3). The early end is that of
the 1024x32 build and the late end that of the 512x32 build, both at the
slow corner.

9.3 Crossings
-------------

The crossings are timed as the table gives. Setup between the groups is
timed at one period, the least time from the last shift edge to the other
group's capture pulse, so the 8.0 ns bounds of the modes are not needed.

=========================  =========================  ==========  ======  ==========================================
From                       To                         Setup       Hold    Reason
=========================  =========================  ==========  ======  ==========================================
each clock                 the same clock             one period  timed   single-cycle paths of the capture pulse
``clk_core``               ``clk_sys``, ``ring_clk``  one period  false   the groups never pulse in one cycle
``clk_sys``, ``ring_clk``  ``clk_core``               one period  false   the groups never pulse in one cycle
``clk_sys``                ``ring_clk``, both ways    one period  timed   group 2 pulses together (no path found)
``clk_hr``, ``clk_lr``     any                        none        none    clocks held low through the test
=========================  =========================  ==========  ======  ==========================================

9.4 Exceptions
--------------

The capture constraints carry the case analysis of section 9.1 and the
four hold false paths of section 9.3, each with its reason in the file.
There is no multicycle path, no setup exception and no clock group. The
port budgets, derates, driving cell and loads are those of mode ``shift``.

10 Not covered
==============

The following are not judged by these constraints or the runs above.

* A switch of the clock source. Its phases rest on the switching
  simulation.
* Hold across the partition boundary with real clock skew, and the
  shift-mode paths through the partitions' scan ports at the block level.
  The block's sign-off reads the partition's ``hr`` views at every corner,
  whose scan arcs are those of ``scan_en`` held low. Both are judged only
  by the project's flat timing (*Deneb-BFA Netlist Verification*, section
  2.4), in every mode and corner.
* Slack. The early runs use ideal clocks and no parasitics.
* A capture cycle other than that of section 9.2: more than one pulse of a
  group, both groups in one cycle, or a pulse at the functional period.
* The tester's skew between ``clk_sys`` and ``ring_clk``, which share no
  path, and a change of ``scan_en`` at another time than the clocks'
  falling edge.
