.. ============================================================================
.. h1_release40.rst
.. Runs H1 to H3 of release 4.0's 1024x32 option
.. ============================================================================

=============================================
H1 to H3: release 4.0's 1024x32 memory option
=============================================

1 Runs
======

Release 4.0 adds the 1024x32 memory option (*Deneb-BFA Specification*,
section 13) beside release 3.1's 512x32 build, which keeps its layouts.
The option was synthesized once, sized by ``scripts/size_partition.py``
and laid out three times at both levels. Every run is deterministic at the
flow's six threads. The studies Q1 to Q3 read release 3.1's layouts and
sign-off runs, and X7 and X8 ran the kit's extra DRC rules on the final
layouts of H3.

The table gives the runs. Setup is the worst of mode ``hr`` at the slow
corner.

=====  =========  ==================================================  ============================================
Run    Level      Change                                              Result
=====  =========  ==================================================  ============================================
H1     tone_chan  stacked SRAMs, read clock on its leaf               global route +0.152 ns, the SRAM read; read
                                                                      clock 1.380 ns against capture 1.201 ns
H2     both       read clock pins one tree level ahead, widest fill   partition +0.362 ns, SIGNOFF PASS; block
                  cells first                                         +0.200 ns at the final stage
H3     both       global-route estimates on the extraction rules      SIGNOFF PASS at both levels (release bars)
Q1     both       study: global-route estimate of short nets          cause found, hook ``grt_rules.tcl``
Q2     deneb_bfa  study: flat timing's ``scan_in`` hold paths         reference, not path; check changed
Q3     both       study: SRAM power from access energies              31.65 mW derived for the option
X7     tone_chan  kit's extra DRC rules on H3's GDS                   862 rules, no marker, 6 min 30 s
X8     deneb_bfa  kit's extra DRC rules on H3's GDS                   9 groups, 862 rules, no marker, 58 min
F8     both       clean ``make signoff`` of both options, side by     same DEFs, SIGNOFF PASS four times, own
                  side                                                checks passed
=====  =========  ==================================================  ============================================

H2's partition passed sign-off with the release bars, and its block was
stopped in sign-off when Q1's hook changed the flow. H3 is release 4.0's
layout of the option. Its final DEFs are ``1d007ed7…`` (partition) and
``8ce0805f…`` (block), as ``runs/final_defs_1024x32.sha256`` gives.

2 Trial synthesis and sizing
============================

The option's synthesis differs from the released build's only in the
accumulator, the loop state and the SRAM wrapper. Each SRAM dropped from a
level takes its 32 capture registers with it.

=========  =========  =======  =========  ===================================
Level      Option     Cells    Registers  Area (um2)
=========  =========  =======  =========  ===================================
tone_chan  512x32     12,856   1,498      784,756 (SRAMs 602,601)
tone_chan  1024x32    12,676   1,434      706,547 (SRAMs 528,335)
deneb_bfa  512x32     14,275   5,764      6,954,390 (with partitions)
deneb_bfa  1024x32    14,141   5,700      6,323,687 (with partitions)
=========  =========  =======  =========  ===================================

The sizing script gives, for a core of 2,822 sites::

   SRAMs               528,334.6 um2
   cells               178,212.4 um2
   scan flops           20,909.1 um2
   placed area         727,456.1 um2
   core width           1,354.56 um
   rows                      268
   core height          1,013.04 um
   utilization              53.0 %

The partition's core is 1,354.56 x 1,013.04 um and its die 1,359.36 x
1,020.60 um (1,387,363 um2). The width was chosen so that the block's strip
lands in the middle of its aspect window: 2,810 sites give 4.96 and 2,828
give 5.02.

3 SRAM read paths
=================

The read is the worst setup path of both levels at every stage from the
clock tree on. In H1, with the read clock pin on a register leaf, the
partition's read clock arrived 0.18 ns after its capture registers and the
read met setup by 0.152 ns at global route. H2 moved each read clock pin to
the net that drives its leaf's buffer (``flow/sram1024/read_clock.tcl``).
The table gives the worst read of each level of H3 in mode ``hr`` at the
slow corner, with the launch clock at the SRAM's ``B_CLK`` and the capture
clock at the register, both from the clock source, and the common path's
pessimism removed.

=========  ===============  ==================================  ======  =======  ======  =======
Level      Stage            Path                                Launch  Capture  CRPR    Slack
=========  ===============  ==================================  ======  =======  ======  =======
tone_chan  placement        ``u_sum1`` to ``rd_data_q[17]``     0       0        0       +0.301
tone_chan  clock tree       ``u_sum0`` to ``rd_data_q[31]``     1.176   1.199    0.072   +0.359
tone_chan  sign-off         ``u_sum0`` to ``rd_data_q[31]``     1.103   1.129    0.068   +0.360
deneb_bfa  placement        ``u_state0`` to ``rd_data_q[27]``   0       0        0       +0.300
deneb_bfa  clock tree       ``u_state1`` to ``rd_data_q[30]``   4.848   4.447    0.406   +0.256
deneb_bfa  sign-off         ``u_state0`` to ``rd_data_q[28]``   5.125   4.666    0.479   +0.295
=========  ===============  ==================================  ======  =======  ======  =======

Placement times ideal clocks. Each ``B_DOUT`` pin drives one capture
register about 4 fF away, so the path is the macro's clock-to-output
(7.84 ns derated) and the scan flop's setup (0.32 ns). In the block the
launch clock is read late and the capture clock early, and the SRAM and
its capture registers part at the clock hub, so most of the advance goes
to on-chip variation. The read clock pins stay within the insertion window
(section 8).

4 Stage estimates
=================

Q1 read the global routes' own estimate on release 3.1's databases. The
router builds it from a trunk between gcell centres, which is as long as
the routed net (4.2 against 4.2 um below 1 fF, 19.0 against 19.8 um from
2 to 5 fF), and a Metal2 lead from every pin to the centre of its 6.3 um
gcell, 3.13 um a pin on average, or about 0.49 fF at the slow corner. The
leads are the whole excess of 1.1 to 1.4 fF a net below 5 fF. With only
the leads' capacitance taken out of the router's own SPEF, the partition
read +0.773 ns against sign-off's +0.765 ns and the block +1.009 ns against
+1.019 ns. Vias carry no capacitance in the estimate, and the short
segments lie on the right layers. The gcell size is fixed in the router
and could not be tried.

The fix, attempt 1 of 3 on this finding, prices only the global-route
estimates on the kit's extraction rules, under which the router ends its
routes at the pins (``tools/hooks/grt_rules.tcl``, the option's
``LAYER_PARASITICS_FILE``). On release 3.1's databases the global routes
then read +0.739 ns (partition) and +1.000 ns (block) against +0.418 and
+0.576 ns before. The placement estimate and the global route itself are
unchanged, and the clock tree stage rebuilt byte for byte. The repairs
after global routing see the new estimate, so the option's H3 differs from
H2 from that stage on.

The table gives both estimates of the option's H3 against sign-off, in
mode ``hr`` at the slow corner.

=========  ===========  ===================  ================  ========  ==============
Level      After the    After global route   On the global     Sign-off  Largest gap
           tree         (placement est.)     routes
=========  ===========  ===================  ================  ========  ==============
tone_chan  +0.359       +0.359               +0.371            +0.360    0.012
deneb_bfa  +0.256       +0.256               +0.301            +0.295    0.039
=========  ===========  ===================  ================  ========  ==============

Both levels are set by their SRAM reads, whose wires are short, so the
option's figures do not show the leads. Q1's figures on release 3.1 do.

5 Flat timing's port paths
==========================

On release 3.1 flat timing read three ``scan_in`` hold paths in ``shift``
at the fast corner below zero (Q2):

=====================================================  =======  =======  ======  ======
Path                                                   Arrival  Capture  Hold    Slack
=====================================================  =======  =======  ======  ======
``scan_in[4]`` to ``u_tone1/u_power/high_high_q[23]``  2.797    2.847    -0.088  -0.011
``scan_in[6]`` to ``u_tone1/u_cic/g_rail[0].sum_ab``   2.782    2.849    -0.108  -0.009
``scan_in[10]`` to ``u_tone2/u_cic/g_rail[0].sum_ab``  2.828    2.894    -0.108  -0.007
=====================================================  =======  =======  ======  ======

Flat timing launched each port from one register's early, derated arrival
near a mean taken over 10,250 clock pins with the partitions' registers and
the SRAMs. Sign-off's port budget counts from the mean arrival at the
block's own 4,134 registers, 2.640 ns in its run. Of ``scan_in[4]``'s
-0.011 ns, 0.165 ns is that reference (0.187 ns for the early arrival, less
0.023 ns for the partitions' registers), and the path itself holds
+0.153 ns against the mean, where sign-off reads +0.135 ns for the port.
None of the three is a real miss. Flat timing now moves every port delay
by the block's mean, taken as one time, and fails on a negative port slack
(``scripts/flat_timing.tcl``, ``scripts/check_flat_timing.py``). Its case
``flat-port-fails`` swaps the delay cell on ``scan_in[17]`` for a plain
buffer and fails at -0.035 ns, where the old check passed it at
-0.200 ns. On release 3.1 every port path passes in all nine mode-corner
pairs, with port hold at +0.125 ns or more (``res_tdata[14]``, fast) and
port setup at +1.970 ns or more.

6 Power and the SRAMs
=====================

Q3 rebuilt the power check's SRAM figures pin by pin from the kit's
typical Liberty (the check's corner) and the activity of its runs. Every
table is a single value, clock energy is on the rising edge only, and an
idle edge costs nothing.

=======  ==========  ==========  ========
Macro    Write       Read        Leakage
=======  ==========  ==========  ========
512x32   42.3165 pJ  36.0099 pJ  318.9 nW
1024x32  58.9183 pJ  48.2666 pJ  637.8 nW
=======  ==========  ==========  ========

The partition's power run writes 4,096 positions in 36,253.52 ns and reads
none, since each of its eight averages has one trace. The block's run
reads and writes 4,096 loop positions in 103,670.3 ns. Every position lies
below 512, so SRAM 0 of each group takes every access in both options.
The table gives each option's SRAM power in mW from those counts and as
sign-off computes it.

========================  =========  ==========  =====  ===========
Figure                    Partition  Loop        Block  Against 3.1
========================  =========  ==========  =====  ===========
512x32, from the counts   5.122      3.276       23.77  .
512x32, sign-off (3.1)    4.992      1.264       21.23  .
1024x32, from the counts  6.831      4.328       31.65  +7.89
1024x32, sign-off (H3)    6.650      1.568       28.17  +6.94
========================  =========  ==========  =====  ===========

Sign-off's figures for H3 equal Q3's prediction to four digits. They lie
11.0% under the figure from the counts, against a target of 10%, because
the power check takes the probability of each enable condition as the
product of its pins' duties. The wrapper drives ``A_MEN`` and ``A_WEN``
from one net and ``B_MEN`` and ``B_REN`` from another, so the true
probability is the duty itself. At the partition's duty of 0.98 that costs
2.7%, and at the loop's 0.34 it leaves 36% of the access energy. The
block's sign-off power is 128.83 mW against the 134.0 mW bar; with the
loop SRAMs at their access energy it would be 131.59 mW.

No attempt was made on this miss. Tying ``A_WEN`` and ``B_REN`` high in
the option's wrapper would leave one toggling enable a port and make the
check's product exact, but it would change the circuit to suit the
estimate and give every idle clock edge of port A the Liberty's 0.53 pJ of
``WEN`` without ``MEN``. The target stays open with this cause.

7 Extra DRC rules
=================

X7 ran the partition's 862 rules on H3's GDS in 6 min 30 s at 1.4 GB
without a marker. The partition fills with the widest cells first, as the
block has since release 3.1, and release 3.1's partition took 108 minutes
with narrow fill (record of G1, section 5). X8 ran the block's 862 rules
on H3's GDS, with the partition's release run of the same GDS named by
the block's configuration, in 58 minutes at 3.1 GB at most, beside run
F8. All nine groups ended without a marker. ``extra0`` took 54 minutes
and ``extra4`` 36, the others 5 to 11 minutes each.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3496 s
   ran 862 KLayout rules; markers in /var/cache/deneb-x8/deneb_bfa/drc
   black boxes, not checked inside: tone_chan (passed in build/sram1024/signoff/tone_chan/report.json)

X7 and X8 read the working build's GDS of H3, whose DEFs F8 rebuilt
byte for byte.

8 Sign-off and checks
=====================

Both levels of H3 ended SIGNOFF PASS with the release bars on the working
build, after the record runs that wrote their rows of
``runs/signoff.csv``.

.. code-block:: text

   tone_chan-sram1024: SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, levels
   figures: synth_cells=12674 die_area_um2=1.3874e+06 power_mw=26.067 setup_slack_ns=0.3595 hold_slack_ns=0.056014
   deneb_bfa-sram1024: SIGNOFF PASS: 32 passed; not applicable: frozen, rebuilt
   figures: die_area_um2=7.9593e+06 power_mw=128.83 setup_slack_ns=0.29541 hold_slack_ns=0.080486

Run F8 cloned commit ``d121a38`` into an empty folder and ran ``make
signoff`` and ``make signoff MEMORY=1024x32`` side by side, each with an
empty ``HOME`` of its own. Both ended with status 0, in 52 minutes and
47 minutes. Both builds gave the DEFs that the working
builds and the extra rules had (``check-defs`` passed for both), and all
four sign-off runs ended SIGNOFF PASS with the release bars:

.. code-block:: text

   check-defs: both final DEFs equal final_defs_512x32.sha256
   check-defs: both final DEFs equal final_defs_1024x32.sha256
   SIGNOFF PASS tone_chan: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS tone_chan-sram1024: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 31 passed; not applicable: lock, frozen, rebuilt

A clone has no locked copy beside it, so the lock check had nothing to
compare there; ``signoff lock`` passes in the working folder. The own
checks ran on both builds in F8 and on the working builds: the four-state
check, the floorplan and scan check, scan shift (26 chains of at most
679 flops in the option), the clock switch (shortest ``clk_core`` phase
4.316 ns in the option), the clock report, flat timing, the ECO stage's
hold case (in the option at ``u_accum/u_sum1/u_mem/A_ADDR[1]``, -0.787 to
+0.149 ns at the fast corner with 4 changed cells), the hand-off and the
views check. The option's clock report reads:

.. code-block:: text

   mode    corner   sinks          insertion (ns)       skew  partition skew  port offset
   hr      slow      9906          4.673 to 4.946      0.273           0.192        0.108
   lr      slow      9906          4.655 to 4.928      0.273           0.192        0.108

The option's flat timing reads registers at +0.269 ns setup and
+0.065 ns hold, and ports at +2.136 ns and +0.049 ns, in all nine
mode-corner pairs. The strict antenna check found no marker at either
level of either build, on the working builds and in F8. The project's own
equivalence check proved the placed netlists of both levels of the option
(H3, stage ``3_3_place_gp``) equal to the option's RTL, and the block's of
the 512x32 build to its RTL. ``make eco-plan`` with
``tests/cases/sram1024/eco_plan_small.tcl`` chose spare groups and bits on
H3's block and changed nothing:

.. code-block:: text

   choice     1769.2  loop spare_16_05   ring spare_15_05
   bit      ring   config       _02238_                                     542.9 um from its group
   bit      loop   primed       u_fll_state\/primed\[0\]                    989.9 um from its group

The cells of the top by class, from ``make area-power`` on the working
builds (release 3.1's is run G7's):

=======  =========  ======  ======  ====  ====  =====  =====  ======  ======  =====  ======
Option   synthesis  timing  design  hold  ties  ports  clock  spares  diodes  other  total
=======  =========  ======  ======  ====  ====  =====  =====  ======  ======  =====  ======
512x32   13,546     1,231   92      285   741   142    646    256     625     3,012  20,576
1024x32  13,434     1,186   84      396   609   136    782    248     624     2,979  20,478
=======  =========  ======  ======  ====  ====  =====  =====  ======  ======  =====  ======

The top's own cells take 24.165 mW in the 512x32 build and 24.558 mW in
the option, of which the loop's SRAMs 1.264 and 1.568 mW and the clock
networks 7.963 and 8.587 mW. *F8: the 1024x32 option against the 512x32*
(``runs/h1_compare.rst``, written by ``scripts/compare_options.py``) sets
the sign-off figures of both options side by side: outline, macro and
cell area, cells, power, clock latency and skew, drop, setup and hold of
every mode and corner, and wire by layer.

9 Not done
==========

Reviewer finding 57's layout fix, a read clock driven from the middle of
the SRAM's pin edge, and finding 58's, the loop SRAMs and their capture
registers under one branch of the block's tree, were not tried, since both
read paths meet setup. The option's SRAM power target is missed by 1.0%
for the cause of section 6, which lies in the power check's model, not in
the layout. Release 3.0's two long DRC groups were not run again.
