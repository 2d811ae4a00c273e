.. ============================================================================
.. specification.rst
.. Deneb-BFA functional and physical specification
.. ============================================================================

============================================
Deneb-BFA Brillouin Frequency-Shift Analyzer
============================================

1 Design
========

Deneb-BFA measures the Brillouin frequency shift along a sensing fiber. It
takes heterodyne samples from an ADC interface, probes four tones at once and
tracks, for every position on the fiber, the shift that the four tones
bracket. The block is built in IHP SG13G2 and runs its data path at
115.2 MHz in high-resolution mode and 62.5 MHz in long-range mode.

Samples arrive as a valid-only stream of four 12-bit samples per clock (one
position) with a trace-start flag. Four copies of the tone-channel partition
``tone_chan`` (instances ``u_tone0`` to ``u_tone3``, west to east) each mix
the stream with their own tone, filter and decimate it to one complex value
per position, detect its power and average the power over 1 to 256 traces in
four SRAMs. On the last trace of an average the four sums go to the top
level ``deneb_bfa``, where a per-position frequency-lock loop turns the pair
of sums that brackets the current estimate into a new estimate. Estimates
leave on a 32-bit AXI4-Stream port in the sensing controller's clock domain.
Configuration and status use a daisy-chained register ring.

The throughput is one position per clock: 460.8 MS/s in high-resolution mode
and 250 MS/s in long-range mode. Ports, registers and the result word are
given in the interface specification (*Deneb-BFA Interface*), which is part
of this specification.

The table lists the two levels.

==========  ===============  ==========================  ==============  ======
Level       Module           Instances                   Planned cells   SRAMs
==========  ===============  ==========================  ==============  ======
Block       ``deneb_bfa``    1                           14,000          4
Partition   ``tone_chan``    ``u_tone0`` .. ``u_tone3``  17,000 each     4 each
==========  ===============  ==========================  ==============  ======

2 Normal operation
==================

2.1 Traces and positions
------------------------

A trace starts with a beat that has ``adc_valid`` and ``adc_start`` high.
That beat is position 0, and every later beat with ``adc_valid`` high is the
next position. The trace ends after the configured length *L* of positions
(32 to 2,048). Beats after position *L* - 1 and before the next start are
ignored. ``adc_valid`` may be low for any number of cycles inside a trace,
and the data path then holds.

Sample *k* of a position (*k* = 0 to 3) is ``adc_data[12k+11:12k]``, a
two's-complement value, and sample 0 is the earliest. The sample index
within the trace is *n* = 4 *p* + *k* for position *p*.

2.2 Averages
------------

*N* consecutive accepted traces (1 to 256) form one average. The first trace
of an average writes each position's power into the partition's SRAM, the
later traces add to it, and the last trace also sends the sum to the loop.
Only the last trace of an average produces results.

2.3 Trace acceptance
--------------------

The sequencer decides at each start whether the trace is processed. The
rules are checked in this order.

1. **Early start.** A start that arrives when fewer than *L* valid beats
   have been seen since the previous start (processed or not) is early. The
   early trace is not processed, the trace that it interrupts is not
   completed, and the average in progress is abandoned, so the next accepted
   trace is the first trace of a new average. The event is counted in
   ``early_starts``. An early start keeps a position from being read in the
   loop in the same cycle as its previous update is written.
2. **Pending configuration.** While a configuration update is waiting to be
   applied, no trace is accepted. The start is counted in
   ``skipped_traces``.
3. Otherwise the trace is accepted.

While the running clock source differs from the configured mode, no trace is
accepted and the ADC inputs are ignored entirely: they are gated off behind the capture register
before any sequencer state, so beats launched on the other clock are neither
processed nor counted, and the count of beats since the previous start
restarts. A start seen in the cycle in which an update is applied is skipped
and counted.

The count includes the beat of the previous start, so a start that directly
follows position *L* - 1 is on time. A start is never early when no start has
been seen since the reset of the core, the last applied update or the last
cut by the idle rule of section 2.4. A cut by the idle rule is not counted in
``early_starts``.

2.4 Configuration changes
-------------------------

A ring update is applied in one step, all fields together, and only when no
accepted trace is in progress and the pipeline has drained (32 cycles after
the last position of the last accepted trace, or the cut that ended that
trace, left the capture register). While an update is pending, a trace in
progress that has seen no valid beat for 64 cycles is cut, as by an early
start, so that a stopped stream cannot hold an update back. The 64 cycles
count from the trace's last valid beat, whether or not an update was pending
then. The update restarts the average, so every sum holds traces of one
configuration only. A change of ``mode_lr`` moves the clock source at the
same point. The sequencer then accepts no trace until the clock mux reports
the configured source.

After a core reset the core asks the ring to send its held configuration
again, through the same request and acknowledge handshake as an update. That
first transfer counts as a pending update, so no trace is accepted until the
core runs on the ring's configuration and on the configured source.

A change of mode is made in this order: stop the ADC stream, send the update,
wait until ``switching`` is 0 and ``src_lr`` shows the new mode, move the
ADC's launch clock, and restart the stream.

3 Data path
===========

3.1 Oscillator
--------------

Each partition has a 24-bit phase accumulator and the frequency word
``tone_freq`` (24 bits) of its tone. The phase of sample *n* of a trace is

    theta(n) = (n x tone_freq) mod 2^24

so the phase is 0 at the first sample of every trace. The top ``OSC_W`` bits
of the phase form the index *i* (``OSC_W`` = 8 in this design, chosen from the
allowed 8 to 12 after the first synthesis, see section 8). The oscillator holds a quarter-wave table of
*M* = 2^(OSC_W-2) entries,

    Q[a] = round((2^(OSC_W-1) - 1) x sin(pi x (2a + 1) / 2^OSC_W))

for *a* = 0 to *M* - 1 (round half away from zero). With the quadrant
*q* = i div *M* and *a* = i mod *M*, the sine word is *Q[a]*, *Q[M-1-a]*,
-*Q[a]* and -*Q[M-1-a]* for *q* = 0, 1, 2 and 3. The cosine word is the sine
word of index (*i* + *M*) mod 2^OSC_W. Both are signed ``OSC_W``-bit values.
The table is generated by a script and is committed with its generator.

3.2 Complex mixer
-----------------

Each sample is multiplied by the oscillator:

    I(n) = x(n) x cos(n),  Q(n) = -x(n) x sin(n)

Both products are exact signed values of ``OSC_W`` + 11 bits (19 bits).

3.3 Integrator-comb filter
--------------------------

The filter is a third-order integrator-comb filter with decimation 4 and a
differential delay of 1. It is computed in its polyphase form, whose output
for position *p* is

    Y(p) = sum over j = 0..9 of h(j) x X(4p + 3 - j)

with the weights h = 1, 3, 6, 10, 12, 12, 10, 6, 3, 1 (gain 64), applied to
I and Q alike. The filter state is zero at the first sample of every trace:
X(n) = 0 for *n* < 0, so each trace depends on its own samples only. The
outputs are exact signed values of ``OSC_W`` + 17 bits (25 bits).

3.4 Power detector
------------------

    P(p) = I(p)^2 + Q(p)^2

is exact (2 ``OSC_W`` + 33 bits) and is then rounded to 24 bits:

    W(p) = min(floor((P(p) + 2^(s-1)) / 2^s), 2^24 - 1),  s = 2 OSC_W + 9

With ``OSC_W`` = 8 the shift *s* is 25.

3.5 Accumulator
---------------

Each partition keeps one 32-bit sum per position in four SRAMs. Position bits
10 and 9 choose the SRAM and bits 8 to 0 the word. On the first trace of an
average the sum becomes W(p). On later traces it becomes
min(sum + W(p), 2^32 - 1), so the sum saturates rather than wraps. A
full-scale tone averaged over 256 traces fits without saturation. On the last
trace the new sum is also sent to the loop.

3.6 Frequency-lock loop
-----------------------

The loop keeps, for each position, a 32-bit state word in four SRAMs,
organized as in the partitions.

=========  =========  ==============================================
Bits       Field      Meaning
=========  =========  ==============================================
15:0       est        estimate of the shift, unsigned
29:16      integ      integrator, signed
31:30      pair       pair select *s* (0, 1 or 2): tones *s* and *s* + 1
=========  =========  ==============================================

The tones' positions on the shift scale are ``tone_pos0`` to ``tone_pos3``.
The pair that brackets a value *v* is 0 if *v* < ``tone_pos1``, 1 if
``tone_pos1`` <= *v* < ``tone_pos2``, and 2 otherwise (unsigned
comparisons). The tones are expected in ascending order and equally spaced,
because one table serves every pair. The loop never reads ``tone_pos3``,
since the measured shift of pair 2 is taken from ``tone_pos2``.

Each update of position *p* on the last trace of an average, while
``loop_en`` is set, runs these steps.

1. **State.** If the position has been written since the loop was started,
   the stored word gives *e*, *g* and *s*. Otherwise (the first update after
   a core reset, after the loop is started, or at a position at or beyond
   the primed length, see below) *e* = ``start_est``, *g* = 0 and *s* is the
   pair that brackets ``start_est``. Such an update is marked ``first``.
2. **Hold rule.** If tone *s* or *s* + 1 is off, or both sums are zero, or
   the loop is frozen (ECO 1, section 10), the state is kept (*e*, *g* and
   *s* are written back unchanged) and the result is marked ``held``.
3. **Normalization.** With *A* and *B* the sums of tones *s* and *s* + 1,
   *z* is the number of leading zeros of (*A* OR *B*), and
   *a* = ((*A* << *z*) >> 16) and *b* = ((*B* << *z*) >> 16), both 16 bits.
4. **Ratio.** r = min(floor(b x 2^16 / (a + b)), 65535).
5. **Table.** With *k* = r >> 12 and *f* = r mod 4096, the offset is
   ``pwl_base[k]`` + floor(``pwl_slope[k]`` x *f* / 4096), where the base is
   unsigned and the slope signed (16 bits each), and the division rounds
   toward minus infinity. The measured shift is
   m = clamp(``tone_pos[s]`` + offset, 0, 65535).
6. **Update.** err = m - e (signed). The new integrator is
   g' = clamp(g + (err >>> ``ki_shift``), -8192, 8191) and the new estimate
   e' = clamp(e + (err >>> ``kp_shift``) + g', 0, 65535), where >>> is an
   arithmetic shift (rounding toward minus infinity).
7. **Pair.** s' is the pair that brackets e'.
8. The word {s', g', e'} is written back, and a result with e' (or *e* if
   held) goes to the result FIFO.

The primed length *R* counts the positions that have a written state. It is
0 after a core reset and when an update sets ``loop_en`` from 0 to 1, and it
becomes min(*R*, *L*) when an update is applied. When the update of position
*L* - 1 of a last trace is started, *R* becomes *L*. A position *p* uses its
stored word if *p* < *R*.

**Freeze (ECO 1, a change to release 1.0).** While ``kp_shift`` and
``ki_shift`` of the working configuration are both 15, the loop is frozen:
every update takes the hold rule of step 2 whatever its sums and tones
(section 10).

3.7 Results
-----------

Each update produces one result word (*Deneb-BFA Interface*, section 4).
``res_tlast`` marks position *L* - 1. The result FIFO holds 16 entries
besides the output register of the result port, so at most 17 results wait
for a stopped sink. A result is written when the FIFO has two free entries,
or one free entry for position *L* - 1, so that the last beat of a trace is
kept when room is short. Otherwise it is dropped, counted in ``fifo_drops``
and the next written result carries the ``dropped`` flag. Other results
therefore fill at most 15 entries. Room is judged from the write side's
synchronized view of the read pointer, so an entry freed by the sink is seen
up to four ``clk_core`` cycles later. The sample stream cannot be stalled,
so results are never held back.

A trace whose results are being sent can be cut by an early start or by the
idle rule of section 2.4. The loop then writes one closing word after the
trace's last result, with ``pair`` = 3, ``held`` = 1, ``first`` = 0,
``est`` = 0, ``pos`` equal to the first position that was not processed and
``res_tlast`` high,
so that every packet ends with ``res_tlast``. The closing word takes the
pipeline slot of the cut and follows the room rule of the last position. A
core or system reset can still leave the sink with a packet that has no
``res_tlast``, and the next packet then starts at position 0.

4 Pipeline and latency
======================

Cycles are counted in ``clk_core`` from the cycle in which a position's
samples are at the block's pins (cycle 0). The table gives the stage that
holds the position in each cycle.

========  ==========================================  ===========  ======
Cycles    Stage                                       Unit         Level
========  ==========================================  ===========  ======
1         capture at the pins                         bfa_adc_in   top
2         distribution register above each partition  bfa_adc_in   top
3         partition input register                    tone_chan    part.
4-5       oscillator and complex mixer                tc_nco,      part.
                                                      tc_mixer
6-8       integrator-comb filter                      tc_cic       part.
9-10      power detector                              tc_power     part.
11-12     accumulator add and output register         tc_accum     part.
13        return register at the loop                 fll_pair     top
14-15     pair select and normalization               fll_pair,    top
                                                      fll_norm
16-21     divider                                     fll_div      top
22-24     piecewise-linear table                      fll_pwl      top
25-27     proportional-integral update, FIFO write    fll_pi       top
========  ==========================================  ===========  ======

The result of position *p* is in the FIFO at the end of cycle 27, so the
latency is 27 cycles, against the limit of 32, which is also the shortest
trace. The partition returns its sum exactly 10 cycles after the position is
at its ``smp_`` ports. The partition's SRAM read for a position is issued two
cycles before the power value is ready, and its write follows three cycles
after the read. The loop's SRAM read is issued so that the word is in its
capture register in cycle 13, and the write follows at the end of the update.
Every read of a position therefore leads its write by fewer than 32 cycles,
and a read and a write never meet on one address in one cycle.

Every SRAM read result is captured in a register at the macro's pins with no
logic before it. The macro's clock-to-output is about 6.6 ns of the 8.68 ns
period at the slow corner. The capture register loads in every cycle, and
because the macro holds its output between reads, a read word stays there
until the next read.

5 Clocks, modes and resets
==========================

5.1 Clocks
----------

============  ===================  ==========================  ====================================
Clock         Source               Period                      Domain
============  ===================  ==========================  ====================================
``clk_hr``    pin, north edge      8.680 ns                    clock mux input, mux control
``clk_lr``    pin, north edge      16.000 ns                   clock mux input, mux control
``clk_core``  clock mux output     period of selected source   data path, 20 SRAMs, FIFO write
``clk_sys``   pin, south edge      8.000 ns (40.000 in shift)  FIFO read side, result port
``ring_clk``  pin, south edge      40.000 ns                   register ring
``scan_clk``  pin, south edge      40.000 ns, shift only       ``clk_core`` in shift mode
============  ===================  ==========================  ====================================

The sources are asynchronous to each other.

5.2 Modes
---------

=========  ========================  ===================================
Mode       ``clk_core``              Setting
=========  ========================  ===================================
``hr``     ``clk_hr``                ``test_mode`` low, ``mode_lr`` = 0
``lr``     ``clk_lr``                ``test_mode`` low, ``mode_lr`` = 1
``shift``  ``scan_clk``              ``test_mode`` and ``scan_en`` high
=========  ========================  ===================================

5.3 Clock mux
-------------

A glitch-free mux selects ``clk_hr`` or ``clk_lr``, and a static test mux
after it selects ``scan_clk`` while ``test_mode`` is high. The select is a
``clk_core`` register that the sequencer loads only when a configuration
update is applied, and after a core reset it is 0 (``clk_hr``). It is
synchronized into each source domain. Each source has an enable that is
raised only after the other source's enable has been seen low, and that
changes while its own clock is low. The enable registers have no reset, so
every change of source, including the return to ``clk_hr`` at a core reset,
goes through this handshake and never cuts a phase short. Both sources must
run during a switch.

A switch in either direction completes within 8 cycles of ``clk_lr`` with no
``clk_core`` phase shorter than 4.3 ns. The mux is built from NAND gates with
matched rise and fall delays, since a 50% ``clk_hr`` phase is 4.340 ns and
the mux may lose at most 30 ps of it. The static test mux is a second
NAND-NAND pair for the same reason, since a mux cell loses about 46 ps. Phases
are measured at the output of the test mux, with the sources taken as 50%
duty cycle. The mux reports which source runs, and
that report is synchronized into ``clk_core``.

5.4 Resets
----------

Each functional domain has its own active-low reset, asserted
asynchronously and released through a synchronizer in its own domain. In
``test_mode`` every reset synchronizer passes its pin straight through, so
that scan shift cannot reset a domain. Each reset must be held low for at
least 320 ns (8 periods of ``ring_clk``) with every clock running. That
length covers a clock mux switch (8 periods of ``clk_lr``, 128 ns), every
synchronizer and the reset handshakes of the result FIFO in the slowest
mode. The table gives what each reset does alone.

==============  ====================================================================
Reset           Effect alone
==============  ====================================================================
``core_rst_n``  Clears the ``clk_core`` domain: sequencer, pipeline valids, loop
                primed length, working configuration (to the defaults until the
                first capture), status counters and the FIFO's write side. The
                clock select returns to ``clk_hr`` through the mux handshake. The
                FIFO's read side is cleared through a synchronizer in ``clk_sys``,
                and the output register keeps a beat that it holds until it is
                accepted. After release the core asks the ring to send its held
                configuration again (section 2.4).
``sys_rst_n``   Clears the FIFO's read side and the output register, so
                ``res_tvalid`` falls. The FIFO's write side is cleared through a
                synchronizer in ``clk_core``, and results in the FIFO are lost.
                Results produced while the FIFO is in reset are dropped and
                counted.
``ring_rst_n``  Returns the ring's shift and held registers to their defaults and
                ends any transfer without an update. The core discards an update
                that it has captured but not yet applied. The configuration in
                use by the core does not change.
==============  ====================================================================

No port accepts a transfer while the logic behind it is in reset: ADC beats
are ignored during a core reset, ``res_tvalid`` is low during a system reset
and ring commands are ignored during a ring reset. The result FIFO accepts
writes only when both of its sides are out of reset. Results written in the
last two or three ``clk_core`` cycles before the write side sees a system
reset are lost with the FIFO's contents and are not counted. The release
passes two synchronizer stages, so the ring acts on a command sampled at
the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. The core
acts on an ADC beat sampled at the fourth rising edge of ``clk_core`` after
``core_rst_n`` rises and ignores one sampled at the third, because the
running-source report passes its own two stages after the release. The
ring's status copy keeps the last status that it received while the core
is in reset.

5.5 Crossings
-------------

The table gives each crossing and the latency that its stages allow where
a user waits on it.

===============  ============  ======  ==================================  ===============================================
Data             From          To      Scheme                              Latency
===============  ============  ======  ==================================  ===============================================
configuration    ``ring_clk``  core    held data, request and acknowledge  pending in the core at most 8 ``clk_core``
                                                                           cycles after the ``ring_clk`` edge that takes
                                                                           the update, ``update_busy`` low at most 8
                                                                           ``ring_clk`` cycles after the apply if no
                                                                           update is lost meanwhile
resend request   core          ring    two-stage synchronizer              resend started at most 5 ``ring_clk`` cycles
                                                                           after ``core_rst_n`` rises
status           core          ring    held data, request and acknowledge  age in *Deneb-BFA Interface*, section 3.1
clock select     core          hr, lr  mux synchronizers                   switch in section 5.3
running source   hr, lr        core    two-stage synchronizers
results          core          sys     asynchronous FIFO, Gray pointers    offered at an idle port at most 5 ``clk_sys``
                                                                           cycles after the FIFO write
FIFO pointers    both          both    three-stage synchronizers
foreign resets   each          each    two-stage synchronizers
===============  ============  ======  ==================================  ===============================================

The configuration is captured into a staging copy and committed four cycles
later only if no ring reset was seen meanwhile, which leaves one cycle over
the worst-case latency of the two-stage ring-reset synchronizer. An update
that was committed before the core sees a ring reset can still be applied in
that time. The apply loads the working copy only while the transfer is held
and no ring reset has been seen, and the sequencer and the loop state act
on that load alone. A ring reset that meets an apply therefore leaves the
core either on the old configuration with its average going on, or on the
new one with a new average. Requests are levels, never toggles. Every synchronizer is the wrapper ``bfa_sync``.

6 Power management
==================

Each partition gates its own clock. The gate opens in the cycle in which the
sequencer's trace window reaches the partition and stays open for 12 cycles
after the window closes, so that the last position leaves the partition
(its pipeline holds 10). The gate is closed while the partition's tone is
off, and is forced open in ``test_mode``.

In the top, the ring's configuration and status banks and the result
FIFO's entries have a clock gate each, in place of a load-enable mux at
every bit (section 11.2).

7 Floorplan
===========

7.1 Partition
-------------

The partition is a rectangle whose width is set by its SRAMs. Two SRAMs
(685.49 um each) and an 80 um pin window between them give 1,450.98 um,
which rounds up to 3,023 sites of 0.48 um. The height is set by the area
that placement starts with, which must be 53% of the core. That area is the
four SRAMs, the synthesized cells and the extra area of the scan flops that
replace the plain ones after the floorplan. The die adds 2.40 um at the
sides and one row at the top and bottom for the pins.

The table derives the core height from the synthesis of run P5 (*Deneb-BFA Runs*).
``scripts/size_partition.py`` repeats the derivation from any later
synthesis.

==========================  ==============================  ==============
Item                        Derivation                      Value
==========================  ==============================  ==============
SRAMs                       4 x 685.49 x 219.77             602,601 um2
cells                       synthesis, without SRAMs        182,155 um2
scan flops                  1,483 x 14.52 + 15 x 21.77      21,853 um2
area at placement start     sum of the above                806,609 um2
core area at 53%            806,609 / 0.53                  1,521,903 um2
core height                 1,521,903 / 1,451.04            1,048.84 um
rows                        1,048.84 / 3.78, rounded        277
==========================  ==============================  ==============

The table gives the partition's outline.

=============================  ==========================  ===============================
Item                           Size                        Rule
=============================  ==========================  ===============================
core                           1,451.04 x 1,047.06 um      3,023 sites, 277 rows
die                            1,455.84 x 1,054.62 um      core + 2.40, + 3.78
pin windows                    80.06 um wide               between the SRAMs of an edge
utilization at start           53.1%                       806,609 of 1,519,326 um2
utilization after placement    54.2%                       run P5
utilization after routing      54.6%                       run R1
=============================  ==========================  ===============================

The SRAMs lie in the corners of the core. The two northern ones are placed
as drawn (N), so their pins face south, and the two southern ones are
mirrored (FS), so their pins face north. Every SRAM thus turns its pin edge
to the logic between them. The signal pins enter in the north window, next
to the distribution registers of the top, and the scan and test pins in the
south window. No pins lie on the east and west edges.

The table gives the SRAM slots, which are filled in the order of the instance
names.

=======================  ============  ===================  ======
Instance                 Slot          Lower left (um)      Orient
=======================  ============  ===================  ======
``u_accum/u_sum0``       north-west    (2.40, 831.07)       N
``u_accum/u_sum1``       north-east    (767.95, 831.07)     N
``u_accum/u_sum2``       south-west    (2.40, 3.78)         FS
``u_accum/u_sum3``       south-east    (767.95, 3.78)       FS
=======================  ============  ===================  ======

A hard placement blockage keeps cells 6 um off each SRAM's pin edge and 2 um
off its sides toward the window, so that the router can reach the 376 pins
on the Metal2 edge from below. Sides that meet the core boundary get none.

The partition routes on Metal2 to Metal5. Its grid has Metal1 rails under
the rows, TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, which are also
its supply pins, and Metal5 straps over each SRAM at a pitch of 20 um that
cross the SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
Metal5 carries no straps over the logic, because there they would block the
via stacks from the rails to TopMetal1.

7.2 Block
---------

The block is a strip of five columns, each as wide as a partition die, with
a band along the north edge. From west to east the columns hold ``u_tone0``,
``u_tone1``, the loop column, ``u_tone2`` and ``u_tone3``. The loop column
holds the block's four SRAMs in the same slots as a partition, and the top's
logic fills it and the band.

The table derives the outline.

==============  ==========================================  ====================
Item            Derivation                                  Size (um)
==============  ==========================================  ====================
width           5 x 1,455.84 + 4 x 20 + 20.16 + 20.80       7,400.16
height          22.68 + 1,054.62 + 396.90 + 7.56            1,481.76
core            die less 4.80 at the sides, 7.56 at top     7,390.56 x 1,466.64
                and bottom
column pitch    1,455.84 + 20 channel                       1,475.84
column origin   lower left of the first column              (20.16, 22.68)
north band      core top less partition top                 396.90
==============  ==========================================  ====================

The outline is 4.99 times as wide as it is high. When the partitions were
lowered from 341 to 277 rows, the 241.92 um that they gave up went to the
north band, so the block kept its outline. The band holds the top's logic, the
distribution registers and the wiring along the columns.

The samples (``adc_*``) and both sample clocks enter on the north edge above
``u_tone0``. All other pins leave on the south edge below the loop column.
No pins lie on the east and west edges.

The block routes up to TopMetal1. TopMetal2 straps, 4 um wide at a pitch of
60 um, carry the chip's power and are the block's supply pins. They cross the
partitions and join their TopMetal1 pins by TopVia2. TopMetal1 straps and
Metal1 rails serve the block's own cells, and the loop column's SRAMs get
Metal5 straps as in the partition.

The loop column's SRAMs keep cells 6 um off their pin edges, as in the
partition, and 2.5 um off their sides. The eastern SRAMs' west edge lies
off the site grid, and a cell's n-well reaches 0.24 um past its outline, so
rule NW.b1 (1.8 um of p-well between n-wells) needs 2.04 um there. The
partitions keep 2 um at every side.

7.3 Scan
--------

Plain flops are replaced by scan flops of the same drive after the
floorplan, and the chains are stitched after global placement. Each chain
holds at most 700 flops of one clock domain, in the order of a serpentine
over 40 um bands of the layout. A chain never ends on the first stage of a
synchronizer, taken as a flop whose data comes from another domain, from a
tie cell or from an asynchronous reset input. The flops of the clock mux's
enables (``clk_hr`` and ``clk_lr`` domains) are not scanned. ``scan_en``
is buffered by the placement's repair like any other net of high fanout.

The table gives the chains.

==========  ===================  ======  ==================================
Level       Ports                Chains  Domains
==========  ===================  ======  ==================================
partition   ``scan_in[3:0]``     4       ``clk_core``
block       ``scan_in[25:16]``   10      ``clk_core``, ``clk_sys``, ``ring_clk``
==========  ===================  ======  ==================================

The block's chains are shared among its domains by the number of flops in
each, after every domain has the chains that its length needs.

7.4 Clock tree, routing and views
---------------------------------

The partition's tree starts at its clock gate and drives every register and
SRAM clock pin. Leaves are built with 7 registers, so that each stays within
the cells' fanout limit of 8 when an SRAM clock pin is added. The SRAMs'
clock pins are taken off the clock net while the tree is built and are then
connected to the nearest leaf with room, so that the SRAMs are clocked with
the registers around them. The port budgets of the partition's constraints
count from the mean clock arrival at its registers, so they are read again
once the tree exists, and timing is repaired after that.

The table gives the rules of these steps.

========================  ===========================================
Item                      Rule
========================  ===========================================
skew at registers, SRAMs  at most 0.5 ns
leaf fanout               at most 8
corners                   slow for setup, slow and fast for hold
wire capacitance          1.12 slow, 1.00 typical, 0.88 fast
hold margin of repair     0.05 ns, 0.12 ns more at SRAM inputs
signal layers             Metal2 to Metal5
start of detailed route   no global-route overflow, setup above -0.1 ns
antenna margin            30% below the kit's ratios after global route
input ports               one antenna diode each, next to the pin
fill                      fill cells only, no decap cells
========================  ===========================================

After detailed routing, a stage of its own extracts the layout as
sign-off does and times modes ``hr``, ``lr`` and ``shift`` at both corners
in one session. It repairs what still misses with as few changes as it
can, sizing cells first and adding buffers only where sizing cannot help,
legalizes only the changed cells, routes the touched nets again and lists
every changed cell in its report. On a layout with no miss it passes the
database on unchanged. The block repairs mode ``shift`` after every repair
in mode ``hr``, after the tree and on the global routes, because only that
mode holds the chains' first flops behind ``scan_in`` and the reset pins'
paths past their synchronizers.

The partition's abstract carries no antenna values, so the diodes at its
inputs protect its gates from the top's wires. Its views are one LEF, one
timing view for each mode and corner, and one view for each corner that
the block times in every mode. That view is written with ``scan_en`` free,
so it holds the functional arcs and those of the scan ports and of
``scan_en`` itself. Each timing view is written in a session with only its
corner loaded, from the partition's constraints without the driving cells
of the slow library, so that neither the other corner nor the driver is
counted into its arcs.

7.5 Timing margins
------------------

Sign-off extracts each layout once and scales the wire capacitance by
corner (1.12 at the slow corner, 0.88 at the fast one). The flow's
placement and global-route estimates and its extracted timing take the
same scales. With one value for all corners, the flow read hold at the
fast corner about 0.08 ns better than sign-off at the SRAM address pins
(run R3).

The constraints carry 0.05 ns of hold uncertainty, which sign-off counts.
On top of it the repair aims for 0.05 ns of hold at every endpoint, for
the change from the estimates to the routed layout. Register paths lost
none of it in run R5. The SRAM inputs lost up to 0.11 ns between global
and detailed routing, because the SRAM hold time of about 0.34 ns at the
fast corner follows the slews at the pin and the clock pin's wire. Their
clock pins therefore carry 0.17 ns of hold uncertainty during repair, which
is the constraints' 0.05 ns and 0.12 ns for the routes. Flat timing of the
block reads the partition's SRAM paths up to 0.016 ns worse than the
partition alone (run R4). What sign-off still finds is repaired by the
stage after detailed routing, which times every mode with sign-off's
parasitics. It estimates only the wires of its own cells, which read hold
from 0.010 ns worse to 0.022 ns better than after their extraction (the
ECO case and run R8), so it repairs to 0.02 ns and more, and repeats its
repair on the extracted layout where that still misses, up to three
rounds. It reads the constraints alone, with their 0.05 ns of hold
uncertainty at the SRAM clock pins too. At the partition it adds the 0.016 ns that flat timing
reads worse at the SRAM paths, and at the block the 0.041 ns by which flat
timing read the top's own register paths worse than the block's sign-off,
where the partitions' own clock networks load the top's tree (run R6).

The table gives the margins.

===============================  =========  ======================================
Margin                           Value      Covers
===============================  =========  ======================================
hold uncertainty, constraints    0.05 ns    the specification's hold uncertainty
hold margin of repair            0.05 ns    estimates against routed wires
SRAM clock pins, repair          0.17 ns    SRAM inputs after detailed routing
ECO stage, partition             0.04 ns    the stage's wires, flat SRAM paths
ECO stage, block                 0.06 ns    the stage's wires, flat top paths
setup uncertainty, hr            0.261 ns   3% of the period, the specification's
===============================  =========  ======================================

7.6 Spare cells
---------------

Both levels carry groups of spare cells, so that a functional change after
release can be made in the metal layers alone. A group is one row segment
that holds one cell of each kind in the table below, with its own two tie
cells. Every pin named ``A`` and the flop's ``RESET_B`` are tied high, and
every other input but the flop's ``CLK`` is tied low, so that neither tie
cell drives more than the kit's fanout limit of 8 and the flop is not held
in reset. The outputs are left open.

The table gives the cells of a group in their order along the row.

==================  ===========  ==========
Cell                Name         Area (um2)
==================  ===========  ==========
``sg13g2_tielo``    ``tielo``          7.26
``sg13g2_tiehi``    ``tiehi``          7.26
``sg13g2_nand2_1``  ``nand2``          7.26
``sg13g2_nor2_1``   ``nor2``           7.26
``sg13g2_inv_1``    ``inv``            5.44
``sg13g2_buf_1``    ``buf``            7.26
``sg13g2_mux2_1``   ``mux2``          18.14
``sg13g2_dfrbp_1``  ``dfrbp``         52.62
group, 29.76 um     8 cells          112.49
==================  ===========  ==========

The groups are added after global placement and after the scan chains are
stitched, so the flops join no chain and stay plain flops. Each group is
centred on a point of a square grid of 200 um pitch that starts half a
pitch inside the lower-left corner of the core. A point takes a group only
where the whole row segment is clear of macros and of every placement
blockage, which keeps the groups out of the SRAM and partition keep-outs,
the channels between partitions and the strips along the core's edge. In
the block's north band, above the highest macro, a point takes a group only
if its 200 um grid cell holds a register of the ADC interface
(``u_adc_in``). The groups are fixed in place, and the gates, the tie cells
and the tie nets are marked dont_touch.

The flops are not marked dont_touch, because the tree builder stops at such
a sink. Their clock pins are on the clock tree, each on the clock of most
registers in its grid cell. Every clock domain of 50 registers or more that
wins no group this way takes the flop of the group nearest to the centre of
its registers, so that the block's ring and result port have spare flops
of their own. In the partition every flop is behind the clock gate, and it
holds its state while the gate is closed. A flop whose clock pin is tied is
an unclocked register to the timer's setup check, which sign-off does not
accept.

A change that uses a spare flop connects its ``RESET_B`` to the reset of
its domain and leaves it off the scan chains, so the change lowers the
scan coverage of its cone. The flop is balanced as an ordinary sink of its
tree, not within the window of a port register, so it cannot stand in for
one of those. Each group holds one flop, which limits a change to a few
register bits near each grid point.

The pitch follows from the customary 1% of the placed cells. In the
partition the logic region is the core less the four SRAM keep-outs,
1,519,326 - 4 x 155,213 = 898,474 um2. One percent of its 15,691 placed
cells (run R7) is 157 cells, or 20 groups, which is one group for every
44,900 um2, a pitch of 212 um. It is rounded down to 200 um, and the same
pitch serves the block.

The table gives the groups of each level in release 2.0 (run L11).

==========  ======  =====  ==========  ===================================
Level       Groups  Cells  Area (um2)  Places
==========  ======  =====  ==========  ===================================
partition   21      168    2,362       7 columns by 3 rows between the
                                       northern and southern SRAMs
block       23      184    2,587       in the loop column
==========  ======  =====  ==========  ===================================

In the partition all 21 flops are on the gated ``clk_core``. In the block
20 flops are on ``clk_core``, 2 on ``ring_clk`` and 1 on ``clk_sys``, each
on the clock ahead of the banks' gates. The spares are 1.1% of the
partition's 15,729 placed cells and 0.8% of the top's 22,238. Release 1.1
(run R12) had two more groups in the north band, beside registers of
``u_adc_in``; in release 2.0 no register of ``u_adc_in`` lies in a grid
cell of the band, so the band has none. The band's groups stand at least 60 um above the
partitions, since its lowest rows carry the buses into the partitions'
north windows, and a group there left a global-route edge a track over.

A spare cell is named ``spare_CC_RR_NAME``, where ``CC`` and ``RR`` are the
column and row of its grid point counted from 0 at the lower-left corner of
the core, and ``NAME`` is the name in the first table. The group's tie nets
are ``spare_CC_RR_low`` and ``spare_CC_RR_high``. The grid point of group
(CC, RR) lies at (CC + 0.5, RR + 0.5) x 200 um from the core's lower-left
corner, and the flow's report ``spare_cells.rpt`` lists each group with its
region and the lower-left corner of its row segment. A change that uses a
spare cell clears its dont_touch and takes its inputs off the tie nets.

7.7 Layout pictures
-------------------

The placed partition of the 512x32 build, laid out in run G1 of release 3.1
(*Deneb-BFA Runs*, section 1), is shown below.

.. image:: images/tone_chan_placed.png

The routed partition is shown below, with its fill cells in grey.

.. image:: images/tone_chan_routed.png

The placed block of the 512x32 build, laid out in run V3 of release 4.3, is
shown below. The top's cells fill the loop
column and the north band, and the partitions are drawn as their outlines.

.. image:: images/deneb_bfa_placed.png

The routed block of run V3 is shown below. The clock mux sits at the top
left beside the clock pins, and the top's logic fills the loop column and
the band along the partitions' north edges.

.. image:: images/deneb_bfa_routed.png

8 Size
======

The oscillator width ``OSC_W`` was set after the first synthesis of both
levels, to come nearest the planned total of 82,000 placed cells. The
partition was synthesized at three widths with the same script and
constraints, and the top once. Placed counts are estimated from the ratio of
placed to synthesized cells of the partition at ``OSC_W`` = 10 (19,485 to
17,089, run P5) and from the placed top of run T2 (26,472 cells).

The table gives the counts.

========  ==================  ====================  ====================
OSC_W     Partition, synth.   Partition, placed     Total placed
========  ==================  ====================  ====================
8         12,856              about 14,660          about 85,100
9         14,810              about 16,890          about 94,000
10        17,089              19,485                about 104,400
========  ==================  ====================  ====================

``OSC_W`` = 8 comes nearest, so it is used. The routed layouts of release
1.1 held 15,898 placed cells in each partition and 29,987 in the top,
93,579 in all (run R12, *Deneb-BFA Runs*), spare cells and antenna diodes
included. The top held 21,534 synthesized cells against the planned
14,000, mostly because the ring, its held copy, the core's staging copy and
the working configuration are about 2,950 registers, and each had its own
load-enable mux, since the kit has no enable flop. Release 2.0 loads those
banks and the FIFO's entries through clock gates (section 11). Its top
synthesizes to 14,246 cells, and the routed layouts hold 15,729 placed
cells in each partition and 22,238 in the top, 85,154 in all (run L11),
spare cells and antenna diodes included. Hold repair to 0.2 ns, which run
R4 used, had added about 800 cells to each partition and 3,300 to the top,
and is gone since run R5. The counts are estimates, and no function was
added or removed for them.

9 RTL freeze
============

The RTL was frozen after both levels had reached GDS and a full sign-off run
in every mode. A later change needs a reason from a report, a review or a
failing test, and every landing keeps the testbench's coverage at 90% of
lines and branches or more.

10 ECO 1: loop freeze
=====================

ECO 1 is a change to release 1.0. The host must be able to freeze the
loop's map while it retunes the tones or rewrites the table, with results
still sent at every position. The register map has no free bit, so the
freeze is encoded in a setting that has no use as gains: ``kp_shift`` = 15
together with ``ki_shift`` = 15. In release 1.0 that setting still moves
the state. Since err >>> 15 is -1 for every negative error and 0 below
+32768, the integrator walks towards -8192 under negative errors, and the
estimate moves by the whole new integrator at every update (with *g* =
1000 and err = 0, by 1000 codes).

10.1 Rule
---------

While both fields of the working configuration are 15, every update is held
exactly as by the hold rule of section 3.6, step 2: the state word {*s*,
*g*, *e*} is written back unchanged, and the result carries *e*, the pair
*s* and ``held`` = 1. Every other setting, 15 in one field alone among
them, behaves as in release 1.0. The rule follows from the rest of the
specification in these cases.

* **First updates.** An update at a position at or beyond the primed length
  *R*, or the first after a core reset or after ``loop_en`` is set, takes
  *e* = ``start_est``, *g* = 0 and the pair that brackets ``start_est``
  (section 3.6, step 1). Frozen, it writes that word back and its result
  carries ``first`` = 1, ``held`` = 1 and ``est`` = ``start_est``. The
  primed length follows its rules unchanged, so once the last position of
  a frozen trace has started, *R* = *L*, and every position holds a written
  word. After the release such a position goes on from ``start_est`` with
  an integrator of 0, and its first result is not marked ``first``, since
  the position has a written word.
* **What the freeze keeps.** The freeze keeps the state of the positions
  below *R*. An update that shortens the trace (*R* becomes min(*R*,
  *L*)) or sets ``loop_en`` from 0 to 1, and a core reset, discard the rest,
  frozen or not, and those positions start again from ``start_est``.
* **Stored pair.** A frozen update keeps the stored pair *s*, which may no
  longer bracket *e* once the tones have been moved. The first update after
  the release measures with that pair and then moves *s* to the pair that
  brackets its new estimate.
* **Setting or releasing the freeze.** Both are configuration updates. An
  update is applied only between traces, with the pipeline drained
  (section 2.4), so every update of a trace sees one setting, and the
  update restarts the average. Traces taken before the update and after
  the last completed average are discarded. An update sent while an
  average is in progress waits for the end of the trace, and the average
  then starts again under the new setting; no result of the interrupted
  average is sent.
* **Setting ``loop_en``.** An update that sets ``loop_en`` from 0 to 1 with
  both shifts at 15 empties the primed length as in release 1.0, so the
  first frozen trace writes the start word at every position and marks
  every result ``first`` and ``held``. While ``loop_en`` is 0 no update runs
  and no result is sent, frozen or not.
* **Closing word.** The closing word of a cut trace (section 3.7) writes no
  state and is the same word as in release 1.0.
* **Core reset.** A core reset returns the working configuration to its
  reset values (``kp_shift`` = 2, ``ki_shift`` = 6, ``loop_en`` = 0) until
  the ring's held configuration arrives. No trace is accepted in between
  (section 2.4), so no update runs unfrozen. The map does not survive the
  reset (*R* = 0). If the ring's held configuration still has both fields
  at 15, the loop is frozen again after the transfer, and the next trace
  writes start words as above. A ring reset returns the held configuration
  to its defaults, so a core reset after a ring reset leaves the loop
  neither frozen nor enabled.
* **Clock switch.** A change of ``mode_lr`` and of the freeze in one update
  take effect together, when the update is applied; no trace is accepted
  until the mux reports the configured source.

10.2 Implementation
-------------------

In the RTL the held flag of the update is set at the register between
stages 25 and 26 of the loop (``fll_pi``) when both shifts are 15, which
leaves the latency at 27 cycles and the state word, the result word and
the FIFO write as they are for a held update in release 1.0.

Release 1.1 is release 1.0 with ECO 1, made in the metal layers of release
1.0's block with 11 spare cells of the loop column and 27 rerouted nets,
and with the RTL change kept as a patch. Release 2.0 carries the change in
its own RTL, and its layout is built from it.

11 Release 2.0: configuration path and clock gates
==================================================

Release 2.0 is a change to release 1.1 that gives back area and power in
the top. Its function at every port is release 1.1's, bit for bit, and the
outline, the partition and the limits are unchanged. The ring's banks and
the result FIFO's entries are loaded through clock gates instead of a
load-enable mux at every bit, since the kit has no enable flop.

11.1 Configuration path
-----------------------

The configuration travels from the host through four banks. The table
gives each bank and why it is needed.

================  ============  =====  ===========================================================
Bank              Clock         Bits   Reason
================  ============  =====  ===========================================================
shift chain       ``ring_clk``  789    shifts the next configuration in and the held configuration
                                       and status out, and keeps its content between commands
held copy         ``ring_clk``  721    the last accepted update, which stays steady while the chain
                                       shifts the next one; a capture reads it back
staging copy      ``clk_core``  721    the update as the core captured it, which no ring reset can
                                       change between the capture and the apply
working copy      ``clk_core``  721    the configuration in use, which changes only when an update
                                       is applied between traces
================  ============  =====  ===========================================================

The staging copy stays. Between the capture and the apply, the ring
refuses every update while ``update_busy`` is set, so only a ring reset
can change the held copy in that time. The reset is asynchronous, and the
core sees it only through the two-stage synchronizer of the ring reset pin,
up to three ``clk_core`` cycles later (120 ns in ``test_mode``, where
``scan_clk`` drives ``clk_core``). An update acknowledged before then can
still be applied (section 5.5), and without a copy in ``clk_core`` it would
load the held copy while that copy resets. Delaying the held copy's reset
instead was tried and rejected (*Deneb-BFA Design Review*, method round 6).
A ring command that arrives in the first edges of the reset then finds the
request and acknowledge already cleared and can load the held copy, and the
delayed reset needs a minimum time between two resets that release 1.1 did
not have.

11.2 Clock gates
----------------

Every gate is the kit's latch-based cell with a scan enable
(``sg13g2_slgcp_1``). Its latch is open while the clock is low, so the
enable must settle before the rising edge at the gate's clock pin, and a
gated register sees the edge only if the enable was high. The table gives
the gates of the ring and of the result FIFO.

========================  ============  ===================  =====================================================
Gate                      Clock         Registers            Enable
========================  ============  ===================  =====================================================
``u_gate_chain``          ``ring_clk``  shift chain (789)    ``ring_capture`` or ``ring_shift``
``u_gate_held``           ``ring_clk``  held copy (721)      ``ring_update`` alone, with ``update_busy`` low
``u_gate_status_copy``    ``ring_clk``  status copy (66)     synchronized status request
``u_gate_stage``          ``clk_core``  staging copy (721)   start of a transfer: idle, request seen, no ring reset
                                                             seen, acknowledge low
``u_gate_work``           ``clk_core``  working copy (721)   update applied: transfer held, no ring reset seen,
                                                             ``cfg_apply`` from the sequencer
``u_gate_status_hold``    ``clk_core``  status word (66)     status load of the status handshake
``u_fifo/g_entry[i]``     ``clk_core``  FIFO entry *i* (33)  a result accepted into entry *i* (16 gates)
========================  ============  ===================  =====================================================

The gates with a reset bank (the chain, the held copy, the status copy and
the working copy) are also open while that bank's reset is asserted. This
changes nothing in the hardware, where the reset acts without a clock, but
a two-state simulation sees no falling edge on a reset held low from time
zero, and the reset then takes effect on the first edge that the gate
passes.

The gates' scan enable is ``scan_en``. During scan shift every gate is open,
so the chains shift through the gated registers. With ``scan_en`` low the
gates follow their enables in ``test_mode`` too, so the functional
behaviour in ``test_mode`` (section 5.2) is release 1.1's. This differs
from the partition's gate, which is forced open in ``test_mode``, where it
changes only the power.

A gate's enable comes from registers of its own clock and, for the ring's
gates, from the ring's command pins, which have the port budget of the
ring. The ring's reset and the core's reset reach the enables as they reach
the registers: asserted at any time, released by a register of the gate's
clock. The gated registers hang on the same tree as the free ones, so their
hold is timed against the same edge, with the gate's delay inside the
tree. The layout clones each gate before the clock tree until every copy
serves at most seven registers within 150 um of each other, through a
buffer of its own, and the tree builder takes the copies as sinks and
starts them early by the delay behind them. Release 2.0's block holds
577 copies of the 22 gates (run L11).

12 Release 3.0: the block in a smaller slot
===========================================

Release 3.0 is a change to release 2.0 that lays the same netlist out in a
smaller outline. Its function at every port is release 2.0's, bit for bit,
and the RTL, the constraints and the limits are unchanged. Release 2.0 was
7,400.16 x 1,481.76 um (10.97 mm2), of which the band over the columns
took about 27% and held little logic. Release 3.0 must fit within
8,700,000 um2 at an aspect of 4.95 to 5.05.

12.1 Outline and columns
------------------------

The partition keeps its form, two SRAMs wide with a pin window between
them, and becomes slightly narrower and taller. The loop column no longer
copies the partition's slots. It stacks its four SRAMs and is one SRAM and
two 30 um corridors wide, so the strip is shorter by about 790 um. A
partition as narrow as a square strip of five equal columns would require
(about 1,290 um) cannot hold two SRAMs side by side, and turning the SRAMs
by 90 degrees would put their transistors across those of the cells. The
kit's DRC decks hold no rule on orientation, and the design does not rely
on that.

The table derives the outline.

==============  ==================================================  ====================
Item            Derivation                                          Size (um)
==============  ==================================================  ====================
partition die   1,430.40 + 2 x 2.40 by 281 rows + 2 x 3.78          1,435.20 x 1,069.74
loop column     685.49 SRAM + 2 x 30.22 corridors                   745.92
width           20.16 + 4 x 1,435.20 + 745.92 + 4 x 20 + 20.80      6,607.68
height          60.48 + 1,069.74 + 173.88 + 7.56                    1,311.66
core            die less 4.80 at the sides, 7.56 at top and bottom  6,598.08 x 1,296.54
south strip     partition bottom less core bottom                   52.92
north band      core top less partition top                         173.88
die area        6,607.68 x 1,311.66                                 8,667,030 um2
aspect          6,607.68 / 1,311.66                                 5.04
==============  ==================================================  ====================

The core holds 13,746 sites by 343 rows. The channels between columns stay
20 um wide. The loop column's corridors beside its SRAMs are part of the
column and hold cells and the wires that pass the stack.

The first trials of the block (runs D1 to D5) set the strips. With the
loop column only one SRAM wide (690.72 um), the nets between the band and
the loop column's channels and pins had no way past the stack but
TopMetal1 and the 22.6 um channels beside it, and global routing
overflowed at the loop column's edges and in the 15 um strip below the
partitions, which the south pins' nets took to reach them. Raising the
partitions by 11 rows (52.92 um strip) and adding the corridors left one
gcell edge a track over.

12.2 Partition
--------------

The partition's core is 2,980 sites (1,430.40 um) wide, which leaves a
window of 59.42 um between the two SRAMs of an edge. Its height follows
from the 53% rule of section 7.1 with the synthesis of release 2.0
(806,609 um2 at placement start), which gives 281 rows. The die of
1,435.20 x 1,069.74 um (1,535,295 um2) stays within the partition's
die-area goal of 1,535,400 um2. A wider window with the same rows would
exceed it.

The table gives the SRAM slots.

=======================  ============  ===================  ======
Instance                 Slot          Lower left (um)      Orient
=======================  ============  ===================  ======
``u_accum/u_sum0``       north-west    (2.40, 846.19)       N
``u_accum/u_sum1``       north-east    (747.31, 846.19)     N
``u_accum/u_sum2``       south-west    (2.40, 3.78)         FS
``u_accum/u_sum3``       south-east    (747.31, 3.78)       FS
=======================  ============  ===================  ======

The north window carries the 124 signal pins, on Metal2 and Metal4 at
0.84 um, which gives 66 slots a layer in the 55.42 um between the window's
2 um margins, or 132 in all. The south window carries the 10 scan and test
pins. With cells in the passage between the northern SRAMs, global routing
overflowed there by up to three tracks (run D1), so a soft blockage keeps
global placement out of it. The other keep-outs, the grid and the routing
layers are those of section 7.1.

12.3 Loop column
----------------

The loop column stacks its SRAMs in two pairs, each facing the other
across a channel, so that no pin edge faces the band. With the top SRAM's
pins turned north into the band (runs D5 and D6), the band's densest cut
met its 376 pins, and global routing left one gcell edge over at its
corner. SRAMs that meet back to back are 5.04 um apart, which holds their
2.5 um side keep-outs, and the lowest SRAM stands on the core's south
edge. The table gives the slots, filled in the order of the instance
names.

=================================  ========  =====================  ======
Instance                           Slot      Lower left (um)        Orient
=================================  ========  =====================  ======
``u_fll_state/u_state0/u_mem``     top       (2,960.775, 906.67)    N
``u_fll_state/u_state1/u_mem``     second    (2,960.775, 569.52)    FS
``u_fll_state/u_state2/u_mem``     third     (2,960.775, 344.71)    N
``u_fll_state/u_state3/u_mem``     bottom    (2,960.775, 7.56)      FS
=================================  ========  =====================  ======

Both channels are 117.38 um high. They hold the registers that meet the
SRAMs' pins, and the rest of the top's logic lies in the corridors and the
band. The south pins reach the logic through the corridors.

12.4 Pins, band and buses
-------------------------

The pins keep their edges. The samples and both sample clocks enter on the
north edge above ``u_tone0``, between 5 um inside its column's edges. All
other pins leave on the south edge below the loop column, within 735.92 um.
No pins lie on the east and west edges.

The band holds the ADC interface at the west end, the distribution
registers over the partitions' north windows, the clock mux and trunk, and
most of the ring and the loop. The partitions' buses run along it on
Metal3 and Metal5, at 0.48 um. The densest cut, beside the loop column, is
crossed by about 200 nets of the buses and, in release 2.0's order of the
top's cells, by up to about 680 nets in all, against about 700 horizontal
tracks after the global router's adjustments. Global routing is the check
(record of D11).

12.5 Power grid
---------------

The grids are those of release 2.0 at the same pitches, cut to the new
outline. The block's horizontal TopMetal2 straps (4 um at 60 um) cross the
partitions and join their TopMetal1 straps, the TopMetal1 straps (2.2 um at
75.6 um) and Metal1 rails serve the top's cells, and the loop SRAMs get
Metal5 straps. The supply enters at every TopMetal2 strap as in release
2.0. Each strap is about 790 um shorter and there are 21 instead of 24, for
about the same current a strap. Release 2.0 dropped 0.105% (block) and
0.070% (partition) against 1.5% a level, and sign-off's drop check judges
release 3.0.

12.6 Clock trunk and tree
-------------------------

The clock mux stays below the clock pins at the west end, and the trunk of
``sg13g2_buf_16`` buffers at steps of at most 450 um runs along the band to
the hub at the middle of the strip, 1.8 to 3.3 mm from the mux by where the
pins land. The tree step sizes its delay cells so that the middle of the
spread of ``clk_core`` over the top's registers and SRAM clock pins in
``hr`` and ``lr``, with an allowance for routing and sign-off's extraction,
comes at the window's middle of 4.7 ns, whatever the trunk's length
(*Deneb-BFA Runs*, record of V1). The clock report and sign-off's clock
check judge both bounds of the window. The partitions' skew (0.096 ns in release 2.0 against 0.5 ns)
follows their trees, whose shape barely changes.

12.7 Scan and spare cells
-------------------------

The chains are stitched as in section 7.3 from the same flops, so their
number and their lengths (at most 689 flops in release 2.0) do not depend
on the outline.

The block's spare grid keeps its 200 um pitch but starts 78.44 um above
the core's lower edge, so that rows of grid points run at 286 um through
the loop column's lower channel, at 886 um through its upper channel and
at 1,286 um through the band, 156 um above the partitions. Since the top's
logic no longer fills one column, every grid point of the block takes a
group only where its grid cell holds a register of the top. The
partition's spares are placed as in section 7.6.

13 Release 4.0: the 1024x32 memory option
=========================================

Release 4.0 adds a memory option to release 3.1. The option builds the
same analyzer on the kit's ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, two in
each partition and two in the loop, where the released build uses four
``RM_IHPSG13_2P_512x32_c2_bm_bist`` in each. Its function at every port is
the released build's, bit for bit, and it is laid out in a smaller outline
of its own. The released build stays the default and keeps release 3.1's
layouts. The option is built with ``make MEMORY=1024x32`` and builds under
``build/sram1024``. Its sources, settings and sign-off configurations lie
in folders named ``sram1024``, which the default build does not read.

13.1 Memories and bank select
-----------------------------

The table gives the option's memories. The wrapper
``bfa_sram_2p1024x32`` is written as the 512x32 wrapper is: port A
writes, port B reads, the read data is registered at the macro pins, and
``A_DLY`` and ``B_DLY`` are tied high.

======================================  ============  ================  ==================
Instance                                Words         Bank select       Word address
======================================  ============  ================  ==================
``u_accum/u_sum0``, ``u_sum1``          2 x 1,024     position bit 10   position bits 9:0
``u_fll_state/u_state0``, ``u_state1``  2 x 1,024     position bit 10   position bits 9:0
======================================  ============  ================  ==================

Only ``tc_accum``, ``fll_state`` and the wrapper differ from the released
RTL. The accumulator's read and write pipeline, its collision assertion
and the loop state's read pipeline are unchanged, so the latency stays at
27 cycles.

13.2 Read path and SRAM clocks
------------------------------

At the slow corner the 1024x32's clock-to-output is 7.41 ns at the
lightest load and slew, against 6.56 ns for the 512x32. With 5% derate,
0.261 ns of setup uncertainty and the capture scan flop's 0.32 ns setup,
about 0.32 ns of the 8.68 ns ``clk_core`` period is left when the SRAM and
its capture registers are clocked together, before any wire or clock
skew. The read therefore closes by its clock and by the capture
registers' place.

1. **Capture registers.** The 32 capture registers of each SRAM sit in the
   channel that the SRAM's pin edge faces, so that each ``B_DOUT`` pin
   drives one register input a few microns away (about 4 fF).
2. **Read clock.** Hung on a register leaf like the write clock, the read
   clock pin came 0.18 ns after its capture registers' clock (run H1). The
   pin's 3.8 fF adds little. The delay is the wire from the leaf's buffer
   to the clock pin in the middle of the 685 um pin edge, 38 to 161 um
   long when routed. After the tree's repair each read clock pin moves to
   the net that drives its leaf's buffer, which takes one buffer out of
   the read launch and keeps the polarity. The write clock stays on its
   leaf. In the block the loop SRAMs and their capture registers part at
   the clock hub, so on-chip variation takes most of the advance there.
3. **Insertion window.** Every ``clk_core`` sink, the SRAM clock pins
   included, must stay at or above the window's 4.3 ns floor in modes
   ``hr`` and ``lr`` at the slow corner and within the skew targets. The
   clock report judges the earliest and latest sink after the tree stage
   and on the routed block. In the block the earliest sink is a write
   clock pin of the loop column's upper SRAM, not a read clock pin.
4. **Address and enable.** The address and enable inputs of port B lose the
   same advance of their setup, which had about 5 ns to spare.

13.3 Partition
--------------

Two 1024x32 side by side need 1,370.98 um before their keep-outs, more
than a partition of a 5:1 strip can be wide, so the partition stacks them.
Both stand at the west edge of the core, one on its top edge with its pin
edge facing south and one on its bottom edge, mirrored, with its pin edge
facing north. The 242.30 um channel between them holds the capture
registers and the accumulator's adder, and the rest of the logic fills the
669.07 um of core east of the stack. The signal pins enter on the north edge and the
scan and test pins on the south edge, both over the logic, 20 um inside
the stack's east edge and the core's east edge. No pins lie on the east
and west edges.

The table derives the core from the option's trial synthesis at 53%.

==========================  =================================  ======================
Item                        Derivation                         Value
==========================  =================================  ======================
SRAMs                       2 x 685.49 x 385.37                528,335 um2
cells                       synthesis, without SRAMs           178,212 um2
scan flops                  extra area of the scan twins       20,909 um2
area at placement start     sum of the above                   727,456 um2
core width                  2,822 sites of 0.48 um             1,354.56 um
rows                        727,456 / 0.53 / 1,354.56 / 3.78   268
core                        1,354.56 x 1,013.04 um             53.0% at start
die                         core + 2.40, + 3.78                1,359.36 x 1,020.60 um
==========================  =================================  ======================

The table gives the SRAM slots.

=======================  ============  ===================  ======
Instance                 Slot          Lower left (um)      Orient
=======================  ============  ===================  ======
``u_accum/u_sum0``       north-west    (2.40, 631.45)       N
``u_accum/u_sum1``       south-west    (2.40, 3.78)         FS
=======================  ============  ===================  ======

The keep-outs, the routing layers and the grid are those of section 7.1,
with the Metal5 straps over each SRAM cut to the new macro. The rows are
filled with the widest fill cells first, as at the top (section 12).

13.4 Block
----------

The block keeps release 3.1's arrangement: four partition columns, the
loop column one SRAM and two 30.215 um corridors wide between ``u_tone1``
and ``u_tone2``, 20 um channels, the 173.88 um band and the 52.92 um
strip below the partitions. The loop column's two SRAMs face each other
across one channel, the upper one a row below the partitions' top edge and
the lower one on the core's south edge, so that no pin edge faces the
band. The table derives the outline.

==============  ==================================================  ====================
Item            Derivation                                          Size (um)
==============  ==================================================  ====================
partition die   1,354.56 + 2 x 2.40 by 268 rows + 2 x 3.78          1,359.36 x 1,020.60
loop column     685.49 SRAM + 2 x 30.215 corridors                  745.92
width           20.16 + 4 x 1,359.36 + 745.92 + 4 x 20 + 20.80      6,304.32
height          60.48 + 1,020.60 + 173.88 + 7.56                    1,262.52
core            die less 4.80 at the sides, 7.56 at top and bottom  6,294.72 x 1,247.40
die area        6,304.32 x 1,262.52                                 7,959,330 um2
aspect          6,304.32 / 1,262.52                                 4.99
==============  ==================================================  ====================

The table gives the loop column's SRAM slots.

=================================  ========  =====================  ======
Instance                           Slot      Lower left (um)        Orient
=================================  ========  =====================  ======
``u_fll_state/u_state0/u_mem``     upper     (2,809.095, 691.93)    N
``u_fll_state/u_state1/u_mem``     lower     (2,809.095, 7.56)      FS
=================================  ========  =====================  ======

The channel between them is 299.00 um high. The block's pins, the band,
the clock trunk and the power grid are those of section 12. The spare grid
keeps its 200 um pitch, with rows of points through the middle of the loop
column's channel (544 um) and through the band (1,144 um), 63 um above the
partitions.

13.5 Power
----------

The wrapper holds an idle SRAM's enables low, and the kit's Liberty gives
an idle clock edge no energy, so an SRAM's power is its access energy. At
the typical corner, where power is judged, a write costs 58.92 pJ on the
1024x32 and 42.32 pJ on the 512x32, and a read 48.27 pJ against 36.01 pJ.
The workload's positions all lie below 512, so the first SRAM of each
group takes every access in both builds. The table derives the option's
SRAM power from those energies and the accesses of the sign-off workload.

==============  ======  =====  ============  ==========================
Group           Writes  Reads  Time (ns)     Power, 4 partitions + loop
==============  ======  =====  ============  ==========================
partition       4,096   0      36,253.52     4 x 6.831 mW
loop            4,096   4,096  103,670.30    4.328 mW
block           .       .      .             31.65 mW
==============  ======  =====  ============  ==========================

The idle SRAM of each group draws 0.05 to 0.09 mW through the address
and data pins that it shares with the busy one, which the figures
include. The same derivation gives 23.77 mW for the 512x32 build, so the
option adds 7.89 mW. Release 3.1's 124.92 mW and those 7.89 mW make
132.81 mW, and the option's block power bar of 134.0 mW leaves 1.19 mW
for its own tree and repair. The SRAM power that sign-off reports must lie
within 10% of the 31.65 mW derived here.
