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
from drifting apart.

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
the test mux (``u_clkmux/u_test_mux/u_cell/X``). It is declared
combinational, so its latency follows the clock path through the NAND gates
and never the clock-to-output of the enable flops. In the partition
``clk_core`` is a primary clock on its port, and the clock gate of
``tc_clock_ctl`` passes it to the registers under the same name.

3 Modes
=======

The case analysis of each mode is given in the table, with the master of
``clk_core``. The mux enables are set on the enable inputs of the NAND
gates.

=========  ==============  =============  ===========  ========================  ========================
Mode       Master          ``test_mode``  ``scan_en``  ``u_nand_hr/u_cell/B``    ``u_nand_lr/u_cell/B``
=========  ==============  =============  ===========  ========================  ========================
``hr``     ``clk_hr``      0              0            1                         0
``lr``     ``clk_lr``      0              0            0                         1
``shift``  ``scan_clk``    1              1            free                      free
=========  ==============  =============  ===========  ========================  ========================

The enable values are placed on the NAND inputs and not on the enable flops,
because the flops' outputs also reach the other source's synchronizer and
the running-source synchronizers in ``clk_core``. Those crossings therefore
stay timed in every mode.

The source that drives ``clk_core`` is the same clock as ``clk_core``. Paths
between the two (the select into that source's synchronizer, and its
running-source flag back) are timed as ordinary single-cycle paths. Because
the enable flops sit before the clock tree and the running-source
synchronizers after it, the flag path needs hold repair of up to the tree's
insertion delay less half a period.

In ``hr`` and ``lr`` the enable of each NAND gate is a constant, so the
timer infers no clock gating check there. In ``shift`` both enables are
free, and the gating checks of ``u_nand_hr`` and ``u_nand_lr`` are reported
against ``clk_hr`` and ``clk_lr``. A switch of source is not timed in any
mode. Its phases are the subject of the switching simulation.

4 Block ports
=============

The budgets of the block's ports are listed below. They count from the mean
clock arrival at the block's registers (``at_mean_arrival`` of the sign-off
helper). The figures of ``adc_*``, the result outputs and the ring are those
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
``scan_in``, ``scan_out``          clk_core     all       25% of period    25% of period
``core/sys/ring_rst_n``            none         all       8.0 bound
``test_mode``, ``scan_en``         none         all       case analysis
=================================  ===========  ========  ===============  ===============

In ``shift`` the tester holds the ADC, result and ring pins, and they keep
their ``lr`` budgets so that no port goes untimed. The scan budget is 10 ns
at the 25 MHz shift rate. Scan ports are given the same share in the
functional modes, where only ``scan_out`` carries paths.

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
Clock skew across the block (*Deneb-BFA Specification*)     0.8 ns
==========================================================  ===========

5.2 Budgets
-----------

The distribution registers of the top sit in the north band right above
each partition, 0.1 to 0.3 mm of wire from the partition's north pin
window. The pin windows lie in the middle of the 1,451 um columns, and the
loop's return registers at the loop column's window, so ``u_tone1`` and
``u_tone2`` are one column pitch (1.47 mm) from them and ``u_tone0`` and
``u_tone3`` two (2.94 mm), with up to 0.15 mm more into the band. The working
configuration and the reset synchronizer may be placed anywhere in the top,
up to 4 mm from a partition's window. Each budget is the path delay at the
slow corner with the 5% derate, plus 0.8 ns of skew, rounded up.

==============================  ==========================  ============  =========  ========
Ports                           Top end                     Path (ns)     Max (ns)   Min (ns)
==============================  ==========================  ============  =========  ========
``smp_*``, ``seq_*`` (in)       distribution registers      0.50          1.5        0.0
``cfg_*`` (in)                  working configuration       2.2           3.0        0.0
``core_rst_n`` (in)             reset synchronizer, tree    2.8           4.0        0.0
``amp_*`` (out)                 return register, setup      1.55          3.0        0.0
``scan_in``, ``scan_out``       top scan ports              0.3           30%        0.0
==============================  ==========================  ============  =========  ========

The same figures hold in every mode, since they are cell and wire delays.
In ``hr`` the partition keeps 6.9 ns from a stream input to its input
register, 5.4 ns from its output register to ``amp_*`` and 4.4 ns for its
reset tree and recovery. The scan budget is the top's quarter of the period
and its feedthrough to the partition's south pin window.

``core_rst_n`` is released by the top's synchronizer in ``clk_core``, so it
is timed as a synchronous input with recovery and removal in every mode. In
``shift`` the top passes the pin through and bounds it there.

The minimum of 0.0 ns lies below the fast clock-to-output of the top's
registers. Hold across the boundary with the real clock skew is not judged
at either level and is left to flat timing of both levels.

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
case analysis on ``u_nand_hr``, ``u_nand_lr`` pin B   hr, lr       one master for ``clk_core``
generated clock ``clk_core`` at the test mux          all          one name for the core's registers in every mode
bound on the three reset pins                         all          asynchronous pins released through synchronizers
``clk_core`` to and from ``clk_sys``                  all          result FIFO: Gray pointers, words, foreign resets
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

.. crossings table

8 Early sign-off
================

.. results
