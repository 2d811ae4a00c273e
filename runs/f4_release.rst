.. ============================================================================
.. f4_release.rst
.. Release 1.0 from a clean checkout
.. ============================================================================

=========================
F4: release 1.0
=========================

1 Run
=====

Run F4 cloned the repository at commit ``84c791f`` into a new folder,
linked ``build/`` to an empty folder under ``/var/cache``, and ran
``make signoff`` and then ``make signoff-release`` in that build. The RTL
is the one frozen at ``a07a242``. ``make signoff`` took 92 minutes and
``make signoff-release`` 22 minutes.

The final DEF of each level is byte for byte the one of run R12, so every
figure of R12's layouts holds for F4. The GDS files differ only in their
time stamps. F4 compared the DEFs with R12's but did not write down their
sha256. A rebuild of the same flow and RTL from a clean build on
2026-12-23 gave these, and ``make signoff`` now checks every rebuild of
release 1.0 against them (``runs/release_1.0.sha256``)::

   de7a77b8bcc9cf01c030ce170a4fb7aa72cb2635de4147add52648cc17eb28e4  build/tone_chan/final/tone_chan.def
   a4503bb618dafde6d0ba084385c093943516daf8d73527b23e73a27074d3f6c6  build/deneb_bfa/final/deneb_bfa.def

Release 1.0 is named by its commit, ``84c791f``. The repository holds no
tag for it.

2 Sign-off
==========

``make signoff`` ran the sign-off command on both levels without the
release bars, the partition with the kit's extra DRC rules::

   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff-release`` then ran ``signoff run signoff/NAME.toml
--release`` on both levels in the same build. A release of over 10,000
cells leaves out the kit's extra DRC rules, and an extra bench does not
count, so the partition's mutant and coverage figures rest on its own
testbench. The partition's run ended::

   PASS  mutants      3 of 3 items passed, 48 s
   PASS  ir           2 of 2 items passed, 98 s
   PASS  lvs          10 of 10 items passed, 196 s
   PASS  drc          3 of 3 items passed, 205 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       14 of 14 items passed, 0 s
   figures: ... power_mw=25.286 period_ns=8.68 setup_slack_ns=0.82592 hold_slack_ns=0.047814 ...
   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels

Its static drop was 0.072%, it placed 15,898 cells, and its mutant check
caught 93.3% and 85.0%. The five survivors are those listed in the README.

The block's run ended::

   PASS  mutants      3 of 3 items passed, 79 s
           note: survivor 9 (all): rtl/bfa_adc_in.sv:59: u_adc_in.seq_last_trace is never reset
   PASS  slack        87 of 87 items passed, 242 s
   PASS  clocks       33 of 33 items passed, 354 s
   PASS  lvs          11 of 11 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=137.93 period_ns=8.68 setup_slack_ns=0.81063 hold_slack_ns=0.070407 ...
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults

Its static drop was 0.160%, the top placed 29,987 cells, and its mutant
check caught 96.7% and 100%.

3 Own checks
============

The project's checks ran in ``make signoff`` on the routed netlists, with
the parasitics of the sign-off runs for flat timing and the views check.

=======================  ==================================================  =======
Check                    Result                                              Verdict
=======================  ==================================================  =======
four-state               32 results, no unknown control output after reset   PASS
floorplan and scan       both levels: size, utilization, macros, keepouts,   PASS
                         columns, pins, layers, chains
scan shift               partition 4 chains, block 26 chains, longest 687    PASS
                         flops, no wrong bit
clock switch             18 runs, shortest phase 4.334 ns, longest switch    PASS
                         68.3 ns
clock report             insertion 4.653 to 4.868 ns in ``hr`` at the slow   PASS
                         corner, skew 0.216 ns, partition skew 0.084 ns,
                         port offset 0.080 ns
flat timing              9 pairs, register setup +0.520 ns, hold +0.043 ns   PASS
ECO hold case            ``A_ADDR[1]`` from -0.536 to +0.174 ns at the fast   PASS
                         corner with three cells
views check              pins of both levels, 9 pairs of timing within       PASS
                         0.036 ns of sign-off
strict antenna           no marker at either level; the four bad inputs      PASS
                         behaved as expected
=======================  ==================================================  =======

The excerpts below are from the log of ``make signoff``::

   XCHECK PASS: 32 results, no unknown control output after reset
   SCAN chain 17 -> 17  687 flops on scan_clk, 64 bits out, 0 wrong
   hr      slow     10247          4.653 to 4.868      0.216           0.084        0.080
   CLOCKS PASS
   hr     fast      3.864    0.043        0      2.987      0.035        0
   flat timing: PASS
   eco: u_accum/u_sum3/u_mem/A_ADDR[1] mended with 3 changed cells
   shift  fast       3.869     3.869  +0.000      0.064     0.070  -0.007        10
   views timing: PASS
   antenna_strict: .../deneb_bfa.gds (deneb_bfa): 19361968 GatPoly shapes, 4044 diode shapes, 0 markers in 31 rules

4 Not run
=========

The block's sign-off leaves out the kit's extra DRC rules in both runs,
and density is checked at neither level. The block's mutant survivor 9
(``u_adc_in.seq_last_trace`` without reset) stays open, since no test can
catch it by reasoning and the equivalence checker left it undecided.
