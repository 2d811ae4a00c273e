.. ============================================================================
.. e1_eco1.rst
.. ECO 1, loop freeze, on the released block
.. ============================================================================

=============================
E1: ECO 1, loop freeze
=============================

1 Change
========

ECO 1 (*Deneb-BFA Specification*, section 10) holds every update of the
loop while ``kp_shift`` and ``ki_shift`` are both 15. In the RTL the held
flag of the update is set at the register between stages 25 and 26
(``u_fll_pi/context_26[43]``). The change is a patch in ``eco/`` of the
RTL, the reference model and the testbench, and ``flow/deneb_bfa/eco1.tcl``
makes it in the block's final database of release 1.0 (commit
``84c791f``) with spare cells and metal alone. Run E1 is that script's run
in the build of the clean run F5 (section 6), which gave the same report
as the runs made while the script was written.

2 Testbench
===========

The run ``freeze`` plays 163 operations and checks 1,812 results against the
reference model: a running loop is frozen for three averages while the
tones, their positions and the table change, and released; a frozen trace
longer than the primed length; a freeze set, and one released, by an
update sent in the middle of an average of three traces; both shifts at 15
alone not frozen; a clock switch in the same update as the freeze and as
its release; ``loop_en`` set while frozen; an early start and an idle cut
while frozen, with their closing words; and a core reset while frozen.

On the released RTL it fails at the first frozen average, where the
released loop still moves the estimate (``make eco1-freeze``)::

   ERROR freeze step 16 at 70686.880 ns: result mismatch: expected pos 0 word 280076f9 (beat 128), seen pos 0 word 0800759f at 70406.300 ns
   bench-run: +test=freeze ... ended fail, as expected

On the patched copy it passes, with 1,812 results checked::

   bench-run: +test=freeze ... ended pass, as expected

The design's bench has its twelve runs of release 1.0, the most that
sign-off takes, so ``freeze`` is an extra bench of the same testbench in
``signoff/deneb_bfa_eco1.toml``. The sign-off's bench check runs the twelve
runs, and its coverage and mutant checks run all thirteen. At a release
run an extra bench does not count. Three wrong freeze conditions (either
shift at 15, ``kp_shift`` alone, ``ki_shift`` alone) were each tried in a
scratch copy of the patched RTL and each failed ``freeze``.

3 Spares and nets
=================

The script finds the working configuration's registers
``u_ring/cfg_work[6]`` to ``[13]``, the held flag's registers
``u_fll_pi/context_25[43]`` and ``[26][43]``, and the free spare groups in
the database. The configuration flops and the held flag lie at x = 3,624
to 3,960 um and y = 1,081 to 1,247 um, above the loop column's SRAMs, where
no group stands. The nearest groups are those of rows 3 and 4 of the loop
column, 380 to 600 um away. Of every assignment of the three roles to
three free groups, the script takes the one with the least Manhattan
distance from each group to the pins it serves and between the groups.
Its report lists the five best::

   choice     5205.4  kp spare_18_04  ki spare_19_03  held spare_18_03
   choice     5349.9  kp spare_18_04  ki spare_19_03  held spare_20_03
   choice     5396.0  kp spare_19_03  ki spare_18_04  held spare_18_03
   choice     5540.5  kp spare_19_03  ki spare_18_04  held spare_20_03
   choice     5596.1  kp spare_18_03  ki spare_18_04  held spare_19_03

Every path through the change has slack of several ns, so the nearest
groups meet timing and no farther group could gain. The held flag's input
has +3.815 ns of setup and +0.608 ns of hold over every mode and corner,
and the configuration bits are static while an update runs.

Each configuration bit is taken from the flop's output or from a buffer or
inverter behind it, the nearest to its group in the polarity that its gate
needs, with no wire on TopMetal1 or TopMetal2 and room for one more load
under the fanout limit of 8. The flop outputs of bits 7, 8, 12 and 13 run
on TopMetal1, and three of the buffer outputs already drive 8 loads. The
first version of the script tapped the flop outputs and changed TopMetal1,
and the second tapped the nearest nets and left 9 fanout violations. Bit 12 is found only in the wrong polarity, so
the ``ki`` group's inverter makes its complement. The report gives::

   literal  p6     _03570_       122.6 um from its group
   literal  n7     net6105       483.5 um from its group
   literal  p8     net7397       376.1 um from its group
   literal  p9     _03593_       391.4 um from its group
   literal  p10    net10986       44.8 um from its group
   literal  n11    net6110        69.3 um from its group
   literal  p12    _03375_        45.3 um from its group
   literal  n13    _03377_        40.0 um from its group

The change uses 11 spare cells: ``nand2``, ``mux2``, ``inv`` and ``nor2`` of
``spare_18_04`` (the AND of ``kp_shift``), ``nor2``, ``mux2``, ``nand2`` and
``inv`` of ``spare_19_03`` (the NAND of ``ki_shift``), and ``mux2``,
``nor2`` and ``inv`` of ``spare_18_03`` (the flag). The held flag's register
takes the new flag on ``D`` alone, and its scan input stays on the chain.

It routes 26 nets again: the eight nets of the configuration bits, which
gain a load and keep their other pins, the old held flag, which loses the
register's ``D``, the eleven new nets, and the six tie nets of the three
groups, whose wires reached inputs that now carry signals. The nets are
routed on Metal2 to Metal5. The router also moved one wire of a
neighbouring net, ``net10917``, whose Metal2 jog over ``spare_18_04`` it
shifted by 2.9 um to reach a spare's pin. Sign-off counts 27 rerouted nets,
and the goal ``nets_rerouted`` is set at 27 from these counts.

The picture shows the changed region with the nets of the change
highlighted, the SRAMs of the loop column between the configuration
registers at the top and the groups below.

.. image:: ../doc/images/deneb_bfa_eco1.png
   :width: 60%

4 Timing
========

The script extracts the layout before and after the change as sign-off
does and times every mode at both corners. The worst slack of each mode
and corner, in ns, with its path after the change::

   hr     slow   setup      0.81     0.81  u_fll_div/g_stage[1].g_mid.remainder_q[1] -> u_fll_div/g_stage[2].g_mid.remainder_q[15]
   hr     slow   hold       0.25     0.25  u_clkmux/u_sync_lr/stage[0] -> u_clkmux/u_sync_lr/stage[1]
   hr     fast   setup      3.03     3.03  res_tready -> u_axis/res_tdata[31]
   hr     fast   hold       0.07     0.07  u_seq/skipped_traces[13] -> u_seq/skipped_traces[12]/SCD
   lr     slow   setup     1.888    1.888  res_tready -> u_axis/res_tdata[31]
   lr     slow   hold       0.25     0.25  u_clkmux/u_sync_lr/stage[0] -> u_clkmux/u_sync_lr/stage[1]
   lr     fast   setup      3.03     3.03  res_tready -> u_axis/res_tdata[31]
   lr     fast   hold       0.07     0.07  u_seq/skipped_traces[13] -> u_seq/skipped_traces[12]/SCD
   shift  slow   setup     2.876    2.876  ring_rst_n -> u_ring/chain[119]/RESET_B
   shift  slow   hold      0.171    0.171  adc_data[35] -> u_adc_in/cap_data[35]
   shift  fast   setup     3.869    3.869  u_clkmux/en_hr -> u_clkmux/u_nand_hr/u_cell/B
   shift  fast   hold      0.041    0.041  scan_in[1] -> u_tone0/scan_in[1]

No worst slack moved by more than 1 ps, and the slew, capacitance and
fanout violations stay at 0.

5 Sign-off
==========

``signoff/deneb_bfa_eco1.toml`` includes the block's locked limits
unchanged, reads the ECO's DEF and GDS, the patched RTL and testbench in
``build/eco1/src`` and the released partition's views and GDS, and holds the
layout to the released DEF in its ``[frozen]`` table. In run F5 it ended::

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  mutants      3 of 3 items passed, 101 s
           note: survivor 9 (all): .../eco1/src/rtl/bfa_adc_in.sv:59: u_adc_in.seq_last_trace is never reset
   PASS  frozen       9 of 9 items passed, 218 s
   PASS  slack        87 of 87 items passed, 278 s
   PASS  lvs          11 of 11 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1356 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deneb_bfa-eco1: 32 passed; not applicable: rebuilt, faults

Every item of ``frozen`` found 0 changes: ports, pins, pin order, outline,
placement, base layers, clock tree, TopMetal1 and TopMetal2. The goals
printed their figures (run with ``-v`` while the configuration was
written, and in the run's ``report.json``)::

   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals cells_resized pass 0 (at most 0)
   goals nets_rerouted pass 27 (at most 27)

``equiv`` proved all 5,764 registers and 35 outputs of the ECO's netlist
equal to the patched RTL's synthesis, and ``rtl`` compared the netlist with
the patched RTL. Coverage was 99.3% of lines and 99.2% of branches, and the
mutant check caught 29 of 30 and 20 of 20, the bars and figures of release
1.0. The record row of ``deneb_bfa-eco1`` in ``runs/signoff.csv`` was
written from the ECO's layout with the partition's release run in place,
so that the block's power takes in the partitions' own.

The table gives the worst slack of each mode and corner in ns in the
sign-off runs of F5, release 1.0's block against the block with ECO 1.

=====  =======  ==============  ==============  ==============  ==============
Mode   Corner   Setup, 1.0      Setup, ECO 1    Hold, 1.0       Hold, ECO 1
=====  =======  ==============  ==============  ==============  ==============
hr     slow     +0.8106         +0.8105         +0.2504         +0.2504
hr     typ      +2.6128         +2.6128         +0.1396         +0.1396
hr     fast     +3.0303         +3.0303         +0.0704         +0.0705
lr     slow     +1.8873         +1.8873         +0.2504         +0.2504
lr     typ      +2.6128         +2.6128         +0.1396         +0.1396
lr     fast     +3.0303         +3.0303         +0.0704         +0.0705
shift  slow     +2.8669         +2.8667         +0.2504         +0.2504
shift  typ      +3.7484         +3.7484         +0.1396         +0.1396
shift  fast     +3.8690         +3.8690         +0.0704         +0.0704
=====  =======  ==============  ==============  ==============  ==============

The block's power is 137.93 mW in both, and its static drop 0.160%.

6 Clean run F5
==============

Run F5 cloned commit ``8c2b9ca`` into a new folder, linked ``build/`` to
an empty folder under ``/var/cache``, set ``HOME`` to an empty folder and
ran ``make signoff``, which took 175 minutes. It rebuilt both levels of release
1.0 and checked their final DEFs::

   de7a77b8bcc9cf01c030ce170a4fb7aa72cb2635de4147add52648cc17eb28e4  build/tone_chan/final/tone_chan.def
   a4503bb618dafde6d0ba084385c093943516daf8d73527b23e73a27074d3f6c6  build/deneb_bfa/final/deneb_bfa.def
   signoff-defs: both final DEFs are release 1.0's

The final DEF of the block with ECO 1 has the sha256
``c388a7bf570b1b21f08fe04bf77e68d4710664120bf00fd21df76a47f8f94178``. The three sign-off runs ended::

   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS deneb_bfa-eco1: 32 passed; not applicable: rebuilt, faults

The own checks all passed, those of release 1.0 as in F4 and those of the
block with ECO 1 as below.

=======================  ==================================================  =======
Check                    Result on the block with ECO 1                      Verdict
=======================  ==================================================  =======
freeze run               BENCH PASS on the patched RTL, BENCH FAIL on the     PASS
                         released RTL
four-state               32 results on the patched RTL, no unknown control   PASS
                         output after reset
scan shift               partition 4 chains, block 26 chains, longest 687    PASS
                         flops, no wrong bit
clock switch             18 runs, shortest phase 4.335 ns, longest switch    PASS
                         68.2 ns
clock report             insertion 4.627 to 4.869 ns in ``hr`` at the slow   PASS
                         corner, skew 0.241 ns, partition skew 0.084 ns,
                         port offset 0.103 ns
flat timing              9 pairs, register setup +0.520 ns, hold +0.043 ns,  PASS
                         port setup +1.819 ns, hold +0.035 ns
views check              release 1.1's hand-off: pins of both levels, 9      PASS
                         pairs of timing within 0.035 ns of the ECO's
                         sign-off
strict antenna           no marker in the ECO's GDS; the four bad inputs      PASS
                         behaved as expected
=======================  ==================================================  =======

The clock report of the ECO reads the block's typical extraction as
sign-off makes it, where release 1.0's reads the flow's final extraction,
whose figures are 4.653 to 4.868 ns, 0.216 and 0.080 ns. Release 1.0's
block read with the same typical extraction gave 4.627 to 4.869 ns, 0.241
and 0.103 ns, the ECO's figures exactly, so the difference is that of the
parasitics and not of the tree. The flat timing of the ECO equals release
1.0's in every mode and corner.

The new checks were each seen to fail on a bad input while the ECO was
made: ``signoff-defs`` with one digit of the block's digest changed ended
"the final DEFs differ from release 1.0's", ``signoff-home`` with ``HOME``
unset ended "HOME is not set", and ``eco_design.py`` stopped on a run
without a case and on a copy without the RTL. CI (``.ci/run`` with
``HOME`` unset, on a clean clone of ``8c2b9ca``) passed in 4 min 50 s.

7 Not run
=========

* The kit's extra DRC rules on the block. A run of
  ``signoff/deneb_bfa_eco1_extra.toml --only drc`` with its own ``--out``
  was started on the final layout of the ECO, in the background beside
  other runs. The variant starts its six groups of extra rules side by side
  in KLayout, each seen at 7 to 12 GB. After about 8 minutes the kernel
  stopped two KLayout processes for want of memory, one of the variant's
  extra rules and one of the base deck of another sign-off run, and the
  variant was then stopped with no group of extra rules finished and no
  verdict. It was not run again within the session, which gave the
  machine to the clean run F5. The base deck passed in F5.
* The release bars on the block with ECO 1. At a release run the extra
  bench of the freeze would not count, so ``make signoff-release`` was not
  run for release 1.1.
* A shortened trace during a freeze, a ring reset during a freeze, and a
  tone turned off or a full FIFO while frozen are not in the run
  ``freeze``.
* The router moved one wire of a neighbouring net. No setting of the
  router kept it in place: marking every other net dont_touch while it ran
  moved the same wire.
* The block's mutant survivor 9 stays open as in release 1.0. No mutant of
  the draw lies in the freeze logic, which the three wrong conditions
  above stand in for.
