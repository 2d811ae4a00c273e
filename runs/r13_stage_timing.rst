.. ============================================================================
.. r13_stage_timing.rst
.. Stage timing before routing against sign-off
.. ============================================================================

=================================================
R13: stage timing before routing against sign-off
=================================================

1 Comparison
============

Run R13 built no layout. It timed the saved stage databases of release
1.1's clean build (run F5, commit ``8c2b9ca``), whose final DEFs are
release 1.0's and whose stage reports repeat the figures of run R12 to the
picosecond, in timing sessions of the place-and-route tool, mode ``hr``.
The goal is a worst setup slack after the clock tree and after global
routing, at each level, within 0.43 ns (5% of the period) of that level's
sign-off figure at the slow corner: +0.826 ns for the partition and
+0.811 ns for the block.

The table lists what the stages and sign-off read. Of these, the wire
values and the estimate after global routing move the slack by more than
0.02 ns, and so do, in the block, the netlist that the clock tree step
hands on and the guides that it saves after global routing.

=======================  =====================================  ======================================
Item                     Clock tree and global route stages     Sign-off
=======================  =====================================  ======================================
clocks                   propagated, port budgets from the      propagated, port budgets from the
                         registers' mean arrival                registers' mean arrival
reference register       partition: ``u_mixer/sample_d[30]``    ``u_cic/g_rail[0].delayed_c[24]``
wire resistance          platform, 0.63 to 2.54 ohm/um,         extraction rules, 0.44 ohm/um on
                         2.07 ohm/um for Steiner wires          Metal2 to Metal5
wire capacitance         platform, 0.086 to 0.183 fF/um,        extraction, 0.106 to 0.170 fF/um as
                         0.173 fF/um for Steiner wires, x1.12   fitted below, x1.12
via resistance           2 ohm (Via1 to Via4)                   20 ohm (Via1 to Via4)
parasitics               placement estimate, then global        extracted SPEF of the routed layout
                         routes
partition views          ``tone_chan_slow.lib`` and             ``tone_chan_slow.lib``
                         ``tone_chan_fast.lib``
derates, uncertainty     constraints' 5% and 0.261 ns           constraints' 5% and 0.261 ns
corners                  slow and fast in one session           slow alone
mode                     ``hr``, the block's hooks pass         ``hr``
                         through ``shift``
=======================  =====================================  ======================================

2 Causes
========

The capacitance per um of the placement estimate is about a fifth above
sign-off's on short nets, and its resistance per um is 4.7 times the
rules'. Fitted to the routed length of every net on each layer, sign-off's
extraction of the R12 layouts gives 0.44 ohm/um and the nominal
capacitances in the table, where the platform has the values on the left.

=========  ===================  ==============  ===============  =============  ===============
Layer      Platform (ohm, fF)   Rules (ohm)     Partition (fF)   Block (fF)     Clock nets (fF)
=========  ===================  ==============  ===============  =============  ===============
Metal2     2.54, 0.169          0.44            0.139            0.128          0.112 to 0.116
Metal3     1.54, 0.183          0.44            0.147            0.170          0.106 to 0.123
Metal4     0.63, 0.166          0.44            0.115            0.106          0.105 to 0.108
Metal5     0.68, 0.086          0.44            0.123            0.160          0.085 to 0.104
TopMetal1  from LEF             0.011           .                0.093          0.135
=========  ===================  ==============  ===============  =============  ===============

The estimate from global routes takes each net through whole gcells of
6.3 um. On the routed netlists it read nets under 2 fF at 2.6 times their
extracted capacitance (partition and block alike) and nets over 50 fF at
0.98 (partition) and 0.83 (block). A four-um net of the partition's worst
path, ``_11372_``, read 5.98 fF against 0.58 fF extracted. This costs the
global-route stage 0.38 ns in the partition and 0.18 ns in the block,
with fitted wire values, against a placement estimate of the same netlist.

The block's figure after the tree is made worse by the flow itself. Its
shift-mode pass found no setup miss and still resized 1,208 cells for
area at the 40 ns shift period, 657 of them down. The same session read
mode ``hr`` before and after it::

   cts after repair report_worst_slack
   worst slack max 0.81
   cts after shift-mode repair report_worst_slack
   worst slack max -1.12

The worst path after the tree, ``u_clkmux/u_sync_src_hr/stage[1]`` to
``u_seq/averages[15]``, is a real path in ``clk_core``. It runs 2.06 mm
from the clock mux corner through eight of the smallest inverters, each on
about 54 fF, with the launch register 0.54 ns later on the tree than the
capture. It is no mix of ideal and propagated clocks, no port budget and no
artefact of the generated clock, and one corner alone reads it the same.
Repair at global routing removed that chain (35 buffers out, 166 in, 1,020
cells up), and the routed layout with sign-off's parasitics reads the path
at +2.350 ns.

After global routing the saved block was read on stale guides. The stock
flow writes them before the block's hook adds hold cells and diodes, so
80 nets had left their routes and 49 had none. The stage report read
+0.409 ns where the flow had read +0.271 ns in the same stage.

The tables below split each gap into its causes. Each row gives the worst
slack in ns on the saved stage database with one item switched to
sign-off's setting, then with the items together, and sign-off's own
figure last.

========================================  ==========  ==========
Partition, worst path to                  Tree        Global
``u_nco/triple_freq[23]``                             route
========================================  ==========  ==========
stage as run                              +0.776      +0.275
wire resistance of the rules              +0.753      +0.280
fitted capacitance                        +0.846      +0.432
via resistance of the LEF                 +0.770      +0.262
slow corner alone                         +0.776      +0.275
resistance, capacitance and vias          +0.842      +0.427
and placement estimate for the routes     .           +0.806
sign-off                                  +0.826      +0.826
========================================  ==========  ==========

========================================  ==========  ==========
Block, worst path of the stage            Tree        Global
                                                      route
========================================  ==========  ==========
stage as run                              -1.119      +0.409
wire resistance of the rules              -1.044      +0.409
fitted capacitance                        -0.677      +0.670
via resistance of the LEF                 -1.128      +0.382
slow corner alone                         -1.119      +0.409
resistance, capacitance and vias          -0.578      +0.652
and clock nets on their own layers        -0.535      +0.652
and placement estimate for the routes     .           +0.830
sign-off                                  +0.811      +0.811
========================================  ==========  ==========

So the partition's gap after global routing is 0.15 ns of wire values and
0.38 ns of the estimate from global routes. The block's gap after the tree
is 0.58 ns of wire values and clock layers and 1.35 ns of netlist, which
the flow's own readings around the shift-mode pass put at 1.93 ns. The
block's figure after global routing reads 0.24 ns low from the wire values
and 0.18 ns from the estimate from global routes, and its saved guides make
it read 0.14 ns better than the flow did in that stage (+0.271 ns).

On the routed layouts with sign-off's parasitics the flow reads +0.815 ns
and +0.810 ns. The partition's 0.011 ns comes from the reference register
of the port budgets, which the flow picks differently and counts 0.010 ns
later. The table gives the estimates' error on the routed netlists, as
estimated slack less extracted slack in ns, over the endpoints within 2 ns
of failing (278 in the partition, 294 in the block). The global routes are
the saved guides of the stage.

==========================  ==============  ==============  ==============  ==============
Estimate                    Partition mean  Partition s.d.  Block mean      Block s.d.
==========================  ==============  ==============  ==============  ==============
placement, platform         -0.186          0.210           -0.114          0.198
global routes, platform     -0.440          0.440           -0.249          0.266
placement, fitted           -0.029          0.062           +0.031          0.134
global routes, fitted       -0.267          0.267           -0.064          0.165
==========================  ==============  ==============  ==============  ==============

3 Fix
=====

The estimates take the rules' resistance, the LEF's cut resistance and the
fitted capacitance of each level (``LAYER_RC``, ``WIRE_RC_SIGNAL``,
``WIRE_RC_CLOCK`` and ``VIA_RC`` in the settings, read by
``layer_rc.tcl``). Metal5 takes the clock nets' value, since the trunk and
the upper branches run there. Steiner wires take 0.138 fF/um in the
partition and 0.155 fF/um in the block, where long nets detour round the
macros.

After global routing, the flow's check before detailed routing and the
stage report time the layout on the placement estimate, and list the
global routes' figure beside it. The guides are written again at the end
of the hook, so that the saved ones match the saved database.

In the block, the shift-mode pass repairs setup only where shift misses,
and then neither shrinks cells nor takes buffers out. The clock nets above
the leaves are priced on Metal4 to TopMetal1 before the insertion is
measured. On the tree of R12 that estimate read 4.68 ns where the routed
block reads 4.80 ns, so the insertion target moves from 4.95 ns to
4.70 ns to keep the routed insertion where it was.

4 Results
=========

The report header of each stage with the fix, on the saved databases::

   stage 5_1_grt  (partition)
   parasitics placement, after global routing
   worst slack max on global routes 0.427
   worst slack max 0.806

   stage 5_1_grt  (block)
   parasitics placement, after global routing
   worst slack max on global routes 0.652
   worst slack max 0.830

The table gives the worst setup slack of each stage, in ns, before and
after the fix, with its distance from sign-off.

=========  ==========  ==============  ==============  =========  ======
Level      Stage       Before (gap)    After (gap)     Sign-off   Goal
=========  ==========  ==============  ==============  =========  ======
tone_chan  tree        +0.776 (0.050)  +0.842 (0.016)  +0.826     met
tone_chan  global      +0.275 (0.551)  +0.806 (0.020)  +0.826     met
deneb_bfa  tree        -1.119 (1.930)  -0.535 (1.346)  +0.811     open
deneb_bfa  global      +0.409 (0.402)  +0.830 (0.019)  +0.811     met
=========  ==========  ==============  ==============  =========  ======

The block after the tree stays open on this database, because its netlist
is the one that the shift-mode pass left. Its divider paths read -0.422 ns
there, and 31 of the 44 cells on the worst of them are smaller there than
after global routing (``_30263_`` is ``sg13g2_inv_1`` against
``sg13g2_inv_4``, most others size 1 against size 2). Which of these the
shift-mode pass shrank cannot be told from the saved databases. In R12's
run the guarded pass would have been skipped (shift read +1.287 ns before
it), and the flow's own reading before the pass was +0.81 ns with the
platform's values. The saved database after global routing, whose repair
in ``hr`` came after the shift-mode setup pass of the tree stage, reads
+0.830 ns on the fitted placement estimate.

5 Not checked
=============

No layout stage was run, so every change is unproven in the flow. What a
run must show: the block's tree stage within 0.43 ns of sign-off with the
guarded pass, the delay cells and the routed insertion with the new
target, how much hold repair the fitted values add (the stage figures of
hold moved from +0.078 to -0.004 ns in the block after the tree, at
``scan_in[19]`` before its port buffer, and from +0.060 to +0.033 ns in the
partition), and the sign-off figures of the new layouts. The stock repair
after global routing still times on the global routes, now with the fitted
values, and keeps their 0.18 to 0.38 ns of pessimism. The hold margins,
the SRAM hold uncertainty and the ECO stage's margins were set on the
platform's values and were not derived again.

The capacitances were fitted on the same R12 layouts that they were then
tested on. Modes ``lr`` and ``shift`` and the fast and typical corners
were not compared. The placement stage's figure with the new values was
not read. On the block all estimates read a few partition inputs
(``u_tone0/cfg_tone_freq[3]`` and others, 1.4 to 1.9 ns of slack) up to
0.7 to 0.9 ns better than the extraction, and the ring's ``cfg_work``
endpoints up to 0.84 ns worse. Neither was looked into.

``make signoff`` checks that the final DEFs are release 1.0's byte for
byte, and any layout built with these settings fails that check, so they
cannot go on a branch that is to rebuild release 1.0 or 1.1.
