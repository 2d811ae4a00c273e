.. ============================================================================
.. m1_rtl_mutants.rst
.. Clock gate mutants and unseen SRAM bits on the RTL
.. ============================================================================

=============================================
M1: clock gate mutants and SRAM bits, the RTL
=============================================

1 Result
========

Runs M1 to M5 worked on the RTL of both builds and read no layout. Five
mutants of the partition's drain counter survived sign-off's mutant check
in both builds (M1). Three new stimuli close them and the SRAM gaps that a
bit monitor found:

* ``tone_chan_gate_timing_tb`` measures at the ports in which cycle the
  partition's clock gate opens and closes, and kills all five.
* ``tone_chan_upper_sums_tb`` builds sums from 2^28 up to saturation in
  ``u_sum1`` to ``u_sum3`` of the 512x32 build, as
  ``tone_chan_upper_bank_sums_tb`` already did in the option's ``u_sum1``.
* The block case ``long_pairs`` walks every loop position through all three
  pairs, which no locked case does above position 511.

With the gate timing bench in both builds and the upper-sums bench in the
512x32 build as extra benches, sign-off's mutant check caught every mutant
it drew in both builds (M3). The table gives the figures before and after,
with times on a machine that other work shared.

=======  ===  ==================  =================  ======
Build    Run  All mutants         Control mutants    Time
=======  ===  ==================  =================  ======
512x32   M1   93.3% (28 of 30)    85% (17 of 20)     100 s
512x32   M3   100% (30 of 30)     100% (20 of 20)    118 s
1024x32  M1   93.3% (28 of 30)    85% (17 of 20)     122 s
1024x32  M3   100% (30 of 30)     100% (20 of 20)    121 s
=======  ===  ==================  =================  ======

An extra bench does not count at a release. With the partition's own
testbench alone, M3 printed 93.3% and 85% for the 512x32 build and 90.0%
and 85% for the option, so a release run still lists the five drain
mutants as survivors. In the option it also lists mutant 25, bit 28 of
``u_sum1``'s read word held at 0, which only the upper-bank bench catches
(M1). The bars of 85% and 70% are met either way.

2 Cause
=======

The drain counter holds the gate open for the 12 edges after the last edge
with ``seq_run`` high (*Deneb-BFA Specification*, section 6), which carries
the last position out of the ten-register pipeline with two edges to
spare. Each survivor leaves the gate open when it should be shut. No bench
offered a beat outside the trace window, and an extra edge with
``smp_valid`` low leaves the valid registers at 0 and ``amp_data``
unchanged, so nothing at the ports moved. The table lists the survivors by
sign-off's numbers and the patch that expresses each one.

==========  ===========  ==========================================  ==========================
512x32      1024x32      Change                                      Patch
==========  ===========  ==========================================  ==========================
7           7            bit 0 of the count inverted in the gate     ``gate_enable_count_bit0``
                         enable: open at count 0, shut at count 1
28          30           decrement condition stuck at 0: the count   ``drain_count_frozen``
                         stays at 12
93          91           bit 0 of the decrement stuck at 1: the      ``drain_step_bit0``
                         count stops at 11
104         101          decrement condition stuck at 1: the count   ``drain_count_wraps``
                         wraps from 0 to 15
110         106          bit 2 of the count stuck at 1: the count    ``drain_count_bit2_high``
                         never reaches 0
==========  ===========  ==========================================  ==========================

The patches lie in ``tests/cases/mutants/512x32``. ``tc_clock_ctl.sv`` is
shared by both builds, so ``make mutants MEMORY=1024x32`` applies them to
the option as well.

3 Gate timing
=============

The bench offers beats outside the window as probes, which the top never
sends. A probe is taken only if the gate passes the edge that samples it,
and every beat is position 0 of the first and last trace of an average, so
its result is its own power and names it at the port. The bench models the
gate as section 6 of the specification gives it and compares ``amp_valid``
and ``amp_data`` with the model at every falling edge. The table gives
its measurements in the simulator (run M2). Sign-off's Verilator run of M3
gave the same sweeps, and its random part passed 2,650 of 6,125 edges.

==================================================  ====================  ====================
Measurement                                         Specification         RTL
==================================================  ====================  ====================
probe at edge *k* after the window's last beat,     taken for *k* <= 12   taken for 1 to 12,
*k* = 1 to 16                                                             ignored for 13 to 16
tone off from edge *j* after the window, a probe    *j* - 1 taken         *j* - 1 taken, every
at every edge, *j* = 1 to 13                                              *j*
beat on the edge at which ``seq_run`` rises         taken                 4 of 4 taken
beat one edge before the window                     ignored               0 of 4 taken
beats with the tone off and no window               ignored               0 of 4 taken
beats in ``test_mode`` with the tone off            taken                 4 of 4 taken
random windows, stray beats, tone changes and       the model in every    3,082 of 6,135 edges
resets, 60 windows                                  cycle                 passed, no mismatch
==================================================  ====================  ====================

4 Large sums and loop pairs
===========================

The partition's testbench builds sums above 2^28 only at positions 0 to
31, in ``u_sum0``. ``tone_chan_upper_sums_tb`` runs averages of 40, 560
and 2 traces of 2,048 positions at seven levels up to full scale, checks
every output cycle against its model, and fails unless each upper SRAM
sees an addition to a sum with bit 28 set, one with bit 31 set and a
saturated result. The 560-trace average passes the sequencer's limit of
256 traces, because a full-scale sum only saturates after about 520. The
table gives its counts in run M2.

=======  ==================  ==================  =================
SRAM     Additions, bit 28   Additions, bit 31   Saturated results
=======  ==================  ==================  =================
u_sum1   133,029             51,397              63
u_sum2   133,120             51,441              63
u_sum3   133,256             52,982              63
=======  ==================  ==================  =================

In the locked block cases only ``lengths`` reaches loop positions above
511, and every state word written there holds pair 1. ``long_pairs``
(``tests/gen_cases.py``) runs four traces of 2,048 positions with
``kp_shift`` = 0, ``ki_shift`` = 2 and ``start_est`` = 0x1000, the first
at a shift of 0x2800 and three at 0xC000. The offset table spans one pair,
so each trace moves an estimate up by one pair at most and the integrator
carries it past ``tone_pos2``. The locked block testbench plays it with
``+test=long_pairs`` and passed in both builds.

5 Planted faults and the project's mutant run
=============================================

``make mutants`` applies each patch of ``tests/cases/mutants/$(MEMORY)``,
and for the option the default build's patches of shared sources, to a
copy of the build's RTL, and runs the gate timing bench, ``long_pairs`` and
the build's upper-sums bench in that order, a mutant stopping at the first
bench that fails. It passes only when every bench passes on the unchanged
RTL and every patch fails a bench. Besides the five drain mutants it holds
faults that hold one bit of an upper SRAM's read word. The table gives the
kill table of run M2.

==========================  =======  ==============================  ==================
Patch                       Build    Change                          Killed by
==========================  =======  ==============================  ==================
the five drain mutants      both     section 2                       gate timing
``sum1_read_bit28_low``     512x32   bit 28 of ``u_sum1`` at 0       upper sums
``sum2_read_bit28_low``     512x32   bit 28 of ``u_sum2`` at 0       upper sums
``sum3_read_bit28_low``     512x32   bit 28 of ``u_sum3`` at 0       upper sums
``sum3_read_bit31_low``     512x32   bit 31 of ``u_sum3`` at 0       upper sums
``state1_read_bit31_low``   512x32   bit 31 of ``u_state1`` at 0     ``long_pairs``
``state3_read_bit30_high``  512x32   bit 30 of ``u_state3`` at 1     ``long_pairs``
``sum1_read_bit28_low``     1024x32  bit 28 of ``u_sum1`` at 0       upper bank sums
``sum1_read_bit31_low``     1024x32  bit 31 of ``u_sum1`` at 0       upper bank sums
``state1_read_bit31_low``   1024x32  bit 31 of ``u_state1`` at 0     ``long_pairs``
``state1_read_bit30_high``  1024x32  bit 30 of ``u_state1`` at 1     ``long_pairs``
==========================  =======  ==============================  ==================

All 11 patches of the 512x32 build and all 9 of the option were killed, in
52 s and 35 s with two simulations at a time on a machine that other work
shared. The locked benches alone do not see the SRAM faults: the
partition's runs ``+seed=7 +saturate`` and ``+seed=1`` and the block's runs
``lengths`` and ``averages`` each passed with every SRAM fault of the table
in place, in both builds.

``make mutants-fails`` tries a patch that rewords a comment of
``tc_clock_ctl.sv``, which must survive, and the run then failed with
``mutants: FAIL: survived: mutant_comment``. A patch that no longer
applies ended ``mutants: FAIL: could not be run``.

6 SRAM bits
===========

``make sram-bits`` runs every bench run that the sign-off configurations
of both levels list, and ``long_pairs``, with ``sram_bit_monitor`` bound to
every SRAM wrapper. The monitor records each bit of the written word and
of the word that a read returns to the wrapper's output at 0 and at 1.
The table gives the bits that no run carried at both values, per SRAM and
port. The partition's SRAMs are counted over its own runs and all four
copies in the block. The column before takes the locked runs' rows of run
M4, and the column after is run M5, with every new stimulus. Every bit not
listed was seen at both values in both.

=======  ======================  =====  ==================  =====
Build    SRAM                    Port   Before              After
=======  ======================  =====  ==================  =====
512x32   ``u_accum.u_sum1``      write  24 to 31 never 1    none
512x32   ``u_accum.u_sum1``      read   23 to 31 never 1    none
512x32   ``u_accum.u_sum2``      write  24 to 31 never 1    none
512x32   ``u_accum.u_sum2``      read   23 to 31 never 1    none
512x32   ``u_accum.u_sum3``      write  23 to 31 never 1    none
512x32   ``u_accum.u_sum3``      read   22 to 31 never 1    none
512x32   ``u_state1`` to ``3``   both   31 never 1,         none
                                        30 never 0
1024x32  ``u_state1``            both   31 never 1,         none
                                        30 never 0
=======  ======================  =====  ==================  =====

The option's ``u_accum.u_sum1`` was already complete through its
upper-bank bench, and ``u_sum0`` and ``u_state0`` of both builds were
complete before. The block's own runs leave the top three to six bits of
every partition copy's ``u_sum0`` at 0, and the top ten to twelve bits of
its other sum SRAMs, which the partition's benches cover for the one
hardened partition.

``make sram-bits-fails`` runs the gate timing bench with the monitor but
without its bind file, and the table then failed with
``tone_chan_gate_timing_tb printed no monitor line``.

7 Runs
======

The table gives the command of each run. M1 and M3 wrote into folders
outside the build.

===  =====================================================================================
Run  Command
===  =====================================================================================
M1   ``signoff run signoff/tone_chan.toml --only mutants``, and the same with
     ``signoff/sram1024/tone_chan.toml``, before the extra benches were added
M2   ``make mutants``, ``make mutants MEMORY=1024x32`` and ``make mutants-fails``
M3   ``signoff run signoff/tone_chan.toml --only bench,mutants``, and the same with
     ``signoff/sram1024/tone_chan.toml``
M4   ``make sram-bits`` and ``make sram-bits MEMORY=1024x32``, before ``long_pairs``
M5   the same, with ``long_pairs``
===  =====================================================================================

8 Not checked
=============

* A bit seen at both values was carried by the SRAM, which does not prove
  that a bench checks the result that depends on it. The planted faults
  show it for bits 28 and 31 of the upper sums and bits 30 and 31 of the
  upper loop words only.
* In the loop's SRAMs above position 511, bit 29 (the integrator's sign)
  is set only by ``lengths``, and ``long_pairs`` leaves it at 0.
* Sign-off's mutant check of the block was not run. ``long_pairs`` is run
  by ``make mutants`` and ``make sram-bits`` and is not an extra bench of
  the block's sign-off configurations, so sign-off's block mutants do not
  count it.
* The gate timing bench breaks two rules of *Deneb-BFA Interface*,
  section 5: its probes carry ``smp_valid`` outside an accepted trace, and
  it switches the tone off with positions in flight. No other stimulus
  shows the gate at the ports.
* The gate's test input is checked only with ``scan_en`` low.
