.. ============================================================================
.. verification.rst
.. Netlist checks of scan, clocks and the hand-off views
.. ============================================================================

==============================
Deneb-BFA Netlist Verification
==============================

1 Design
========

Deneb-BFA is checked at the gate level by the sign-off command and by five
checks of the project's own, which read the layout netlists of the block
``deneb_bfa`` and of the partition ``tone_chan``. The scan chains are
shifted in simulation, the clock mux is switched in simulation with the
layout's delays, the clock arrivals of ``clk_core`` are reported from flat
timing of both levels, setup and hold are timed flat across the hierarchy,
and the hand-off views are loaded as the chip integration loads them. The
latency of 27 cycles is measured by the block testbench and is not repeated
here. The runs of the block testbench on the RTL are listed in section 2.8.

Every check is a make target of ``checks.mk`` or ``views.mk`` that fails on
a bad result, and each has a bad input in ``tests/cases/`` that it must
fail. The tools behind the targets are given in *Tools*, section 2. Every
session and simulation runs on 3 threads with fixed seeds.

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

The first stage of a synchronizer samples a signal of another clock, so its
setup and hold checks fail by design, and a failed check makes the cell
model's output unknown where silicon settles to 0 or 1. The block's SDF
therefore carries no setup or hold check at the 25 first stages of its
synchronizers, and no recovery or removal check at the first stages of its
reset synchronizers (``scripts/sdf_async_stages.py``). Every other check
stays, and the filter stops when it finds fewer than 25 first stages.

2.3 Clock report
----------------

The block is timed flat, with the netlist of every partition instance and
the partition's SPEF read at its instance path, in modes ``hr`` and ``lr``
at the slow and fast corners. The partition is also timed alone. The
arrival of the rising clock edge is read at every register and SRAM clock
pin, with the constraints' clocks propagated and their 5% derates taken
off.

On the routed layouts, ``make signoff`` reads the sign-off runs'
parasitics of each corner (``CLOCK_PARASITICS=signoff``), whose slow
corner scales the extracted capacitance by 1.12. Before release 4.1 the
report read the layout's own extraction at its nominal capacitance, which
put the latest sinks up to 0.18 ns earlier. With the sign-off parasitics
both builds miss the window's 5.1 ns ceiling (runs N46 and N47), and the
check fails.

The port-path registers are those reached from the inputs ``adc_*``,
``res_tready`` and ``ring_si/shift/update/capture`` and those that reach the
outputs ``res_tdata/tvalid/tlast`` and ``ring_so``. In the placed block these
are 50 ADC capture registers, 44 result and FIFO read registers and 1,512
ring registers. The mean arrival of a clock is taken over the block's own
registers of that clock, without SRAM pins and partitions.

2.4 Flat timing
---------------

The routed block is timed with every partition instance's routed netlist in
place of its timing view, and each partition's SPEF read at its instance
path, in modes ``hr``, ``lr`` and ``shift`` at the slow, typical and fast
corners. The parasitics of each corner are those of the levels' sign-off
runs. The constraints are those of the block, read after the wires and
with the clocks propagated, since the port budgets count from the mean
clock arrival. The antenna diodes are kept in the netlists, whose pins the
SPEF loads.

Every path between registers, SRAMs and clock gates must meet setup and
hold, every loaded driver must have parasitics, and each partition must
hold a timed path. Paths from or to a port are reported apart and are not
judged. Their budgets count from the mean clock arrival, which in flat
timing takes in the partitions' registers, whereas the block's sign-off
counts it over the block's own registers.

2.5 Hand-off views
------------------

The views that ``make handoff`` writes into ``build/handoff/`` are read as
they stand. For each level the LEF abstract is compared with the pin labels
of the GDS's top cell, with the pins of the final DEF, with the ports of the
netlist and with each of the nine Liberty views, by name and direction and
with every bus bit expanded. A label must lie on a shape of its pin on the
same layer, and a DEF pin must have exactly the rectangles of its LEF pin.
The LEF must hold a blockage on every routing layer from Metal1 to the
level's ``MAX_ROUTING_LAYER``, and no drawn metal shape of the GDS may lie
outside the blockages and pins of its layer. Every instance pin that a SPEF
names must be a connected pin of the netlist, with the SPEF's master. At
the block every pin connected on ``u_tone0`` to ``u_tone3`` must be a pin of
the partition's LEF, with its width.

The block is then timed from the views alone in each mode and corner: the
technology, cell and SRAM LEF with the partition's LEF, the cell and SRAM
Liberty of the corner with the partition's view of the mode and corner, the
netlist linked with the partitions and SRAMs as macros, the SPEF of the
corner, and the constraints read after the wires with the clocks
propagated. The cell Liberty is the platform's, which the layout and the
sign-off read. Every port without a delay and every unconstrained endpoint
that ``check_setup`` reports must be timed by an exception alone, or be
waived by ``CHECK_WAIVE`` of the block's flow configuration (``scan_clk`` in
modes ``hr`` and ``lr``), and every loaded driver must have parasitics.

The worst setup and hold slack of every mode and corner, taken over all
checks, must lie within the tolerance of the figure of the block's sign-off
run (``setup_slack_<mode>_<corner>_ns`` and ``hold_slack_<mode>_<corner>_ns``
of ``report.json``, which must equal the worst of
``timing/<mode>/<corner>/sta.tsv``). The run must have passed, and the final
DEF must have the hash recorded in its inputs. The tolerance is the one that
sign-off allows between a recorded and a measured slack, 2% of the
``clk_hr`` period. The place-and-route tool's timer gives no slew to a pin
that case analysis holds constant, where the sign-off timer keeps it, and
the two pick different registers for the mean clock arrival of the port
budgets in mode ``shift``. Each moves a worst hold by about 0.1 ns
(section 4).

2.6 Strict antenna check
------------------------

The kit's antenna deck gives a net the ratio limits with a diode as soon as
any layer joins a diode to it. A gate that a partition's pin drives on
Metal2 while its diode joins only through Metal4 is then held to the
Metal2 limit with a diode, though the charge that the Metal2 etch collects
has no path to the diode yet. The check writes a variant of the kit's deck
into the build folder, in which a diode counts at a layer only once the
layers up to that one join it, and every ratio is otherwise held to the
limit without a diode. Each edit must match the kit's deck exactly once.
The variant is run on the final GDS of each level, the block's with the
partitions merged, and the check passes on no marker.

2.7 Loop freeze and sign-off
----------------------------

The loop freeze of ECO 1 (*Deneb-BFA Specification*, section 10) is part
of the RTL, model and testbench. Like the rest of the design, it is
checked by the testbench runs ``freeze`` and ``overflow_frozen``
(section 2.8) and by the checks above on the block's own netlist, database
and GDS. ``make signoff`` stops at once where ``HOME`` is unset, since
sign-off's layout extractor crashed without it. It writes the sha256 of
both final DEFs to ``build/signoff/final_defs.sha256`` for the run's
record and compares them with nothing.

Release 1.1 (commit ``8c2b9ca``) kept ECO 1 as a patch, which its build
applied to a copy of the RTL, model and testbench, and made the change in
the metal layers of release 1.0's block. Its ``make signoff`` had checks of
the change that main no longer has. The run ``freeze`` ran in the simulator
on the patched RTL, where it had to end BENCH PASS, and on release 1.0's
RTL with the same bench and cases, where it had to end BENCH FAIL. Both
final DEFs of release 1.0 were compared with their recorded sha256, and any
difference stopped the target. The four-state check ran on the patched
RTL, the netlist checks, flat timing with the parasitics of the changed
block's own sign-off run and the strict antenna check on the changed block,
and the views check on the hand-off of release 1.1 (*Deneb-BFA Runs*,
record of E1).

2.8 Testbench runs
------------------

The block testbench plays one case of ``tests/cases/`` in each run, and
sign-off's bench takes the runs that ``design.json`` lists, twelve at most.
Release 1.1 locks thirteen cases, so two runs combine several cases. A
combined run plays its parts in order, each with its operations whole, and
holds all three resets low for 320 ns before every part after the first,
so that each part starts as a run of its own does. The reference model
follows the whole sequence. The locked cases keep their own files, which
the generator still writes unchanged.

The table gives the runs and the cases that each one holds.

======================  ===============================================  =====================
Run                     Parts, in order                                  New parts
======================  ===============================================  =====================
``workload``            ``workload`` (throughput, latency, power)        none
``lr_switch``           ``lr_switch``                                    none
``averages``            ``averages``                                     none
``lengths``             ``lengths``                                      none
``tone_off_test_mode``  ``tone_off``, ``test_mode``, ``apply_reset``     ``apply_reset``
``overflow_frozen``     ``overflow``, ``frozen``                         ``frozen``
``resets``              ``resets``                                       none
``reset_min``           ``reset_min``, from a random start               none
``early``               ``early``                                        none
``update_mid``          ``update_mid``                                   none
``stalls``              ``stalls``                                       none
``freeze``              ``freeze``                                       none
======================  ===============================================  =====================

The part ``frozen`` runs the cases of ECO 1 that ``freeze`` leaves out
(*Deneb-BFA Specification*, section 10.1). The loop is first run with
``kp_shift`` = 0 and ``ki_shift`` = 2, so that its integrators move and
some of its positions keep a pair without tone 2. The table gives its
operations.

===============================  ==============================================================
Operation                        Check
===============================  ==============================================================
shortened trace                  A frozen update sets 40 positions against 64 primed. The
                                 40-position trace holds every position at its kept word.
                                 Back at 64 positions and still frozen, positions 40 to 63
                                 take the start word, marked ``first`` on the first trace
                                 only, and after the release they go on from it.
tone off                         Tone 2 is turned off by an update while frozen. Every
                                 update is held at its kept word, whether its pair uses
                                 tone 2 or not, and after the release with every tone on
                                 every position goes on from the state kept before the
                                 freeze.
result FIFO full                 Two frozen traces with ``res_tready`` low. Positions 0 to 14
                                 and the last of the first trace are kept, the rest are
                                 dropped, the next result carries the ``dropped`` flag and
                                 ``fifo_drops`` equals the results lost. After the release
                                 every position goes on from the kept state.
ring reset                       The release is sent during a frozen trace and a ring reset
                                 follows 6 cycles later. The release is discarded, both
                                 traces and the next one are held, and the held configuration
                                 reads back at its defaults. A core reset then takes the
                                 defaults, so a trace gives no result, and the loop started
                                 frozen again writes the start word with every result
                                 ``first``.
===============================  ==============================================================

The part ``apply_reset`` places a ring reset against the apply of an update
(*Deneb-BFA Specification*, section 5.5). An update held well before a
trace ends is applied in a known cycle, 34 cycles after the last beat of
the trace reaches the pins, and the bench lowers ``ring_rst_n`` 1 ns after
the ``clk_core`` edge of a chosen beat. The core loads the update on the
second edge after the beat that meets the apply and acts on a ring reset
from the third edge after the pin falls. The table gives the offsets of the
pin from that beat.

================  ====================  ==============================================
Offset            Mode                  Result
================  ====================  ==============================================
-1 cycle          ``hr``                the core sees the reset first and discards the
                                        update
0                 ``hr``                the update is loaded on the second edge after
                                        the pin falls and the next trace runs on it
+1 cycle          ``hr``                the update is loaded on the first edge after
                                        the pin falls and the next trace runs on it
0                 ``test_mode`` high    as in ``hr``, on ``scan_clk`` with the reset
                                        synchronizers passing their pins through
================  ====================  ==============================================

After each reset the held configuration reads back at its defaults, and the
next trace must differ in at least half of its estimates from the trace that
the other configuration would give. The generator raises an error wherever
the model's results break one of these rules, and each rule was seen to
raise on a model changed to break it.

The run ``apply_reset_lr`` places the same three offsets in mode ``lr``,
where ``clk_core`` runs on ``clk_lr``. Its configurations both select
``lr`` and differ in ``kp_shift`` and ``start_est``, so no round switches
the clock. The cycles of the apply and of the ring-reset synchronizer are
counted on ``clk_lr``, and the results at each offset are those of the
table above. The run is not among the twelve that sign-off's bench takes.
``make ci-apply-reset-lr`` plays it with the block testbench on the build's
RTL, where it must pass, and on the changed ring described below.

Two changed copies of the RTL were run as bad inputs, and each run failed
where release 1.1's RTL and release 2.0's both pass. With the held flag of ``fll_pi`` taken as the
exclusive OR of the hold rule and the freeze, so that a frozen update whose
pair has a tone off is not held, ``overflow_frozen`` fails at the first
trace with tone 2 off, and ``freeze`` still passes. With the working
configuration loaded from the ring's held configuration without the
staging copy, and that copy returned to its defaults at once by a ring
reset, ``tone_off_test_mode`` fails at offsets 0 and +1, and ``test_mode``
still passes. The same copy (``tests/cases/ring_work_from_held.patch``)
passes the round of ``apply_reset_lr`` at -1 and fails from the round at 0,
where the trace after the reset gives none of its 64 results. The defaults
that the working configuration takes there select ``hr``, so the clock also
returns to ``clk_hr``. The round at +1 fails as well, but it runs after
that switch. A case with the round at +1 alone, generated and played by
hand and not kept, passed on the RTL and failed on the changed copy at the
trace after the reset.
``make ci-apply-reset-lr`` requires the first error after the
ring reset at 0, which both builds gave at step 45, eight operations after
the reset.

The extra bench ``ring_reset_apply_tb`` sweeps the ring reset across an
apply in steps of a fifth of a ``clk_core`` cycle, where the testbench's
cases move it in whole cycles and average one trace. Configuration A
(41 positions, two traces an average) is applied and one trace of it is
sent. Configuration B (61 positions, one trace) is then updated, and
``ring_rst_n`` falls *d* after the ``ring_clk`` edge R0 that samples
``ring_update`` and stays low for 330 ns. Two traces of 70 beats follow.
Each sweep point starts from resets of every domain. Ten copies of the
block share the clocks and the ADC stream: eight take the ring reset at
eight points, one never receives B and one receives B with no ring
reset. The result stream of each swept copy must equal one of the two
references word for word, so the first trace either completes A's
average (41 results) or runs on B (61 results). The references must give
41 and 61 results with ``res_tlast`` on the last position, and each sweep
must show both outcomes. The table gives the sweeps, in both modes.

=========  ==========================================  ====================================
Sweep      Update                                      Points of *d*
=========  ==========================================  ====================================
idle       R0 after A's trace and the drain            72, from 0.2 to 14.4 cycles after R0
trace      R0 about 9 (``hr``) or 6.5 (``lr``) cycles  96, from 10 cycles before to 9 after
           into A's trace, which holds the apply back  the apply
=========  ==========================================  ====================================

``make ci-ring-reset-apply`` runs the bench on the build's RTL, where it
must pass, and on a copy whose sequencer acts on its own apply strobe
again (``tests/cases/seq_apply_unloaded.patch``), where every error must
be a point with neither outcome.

2.9 Limits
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
setup and hold, flat            at least 0 ns between registers             slow, typical, fast
setup and hold, capture         at least 0 ns, port paths and ``scan_en``   slow, typical, fast
                                included
unconstrained, capture          at most the eight endpoints listed          slow, typical, fast
slack from the hand-off views   within 0.174 ns of the block's sign-off     slow, typical, fast
late settling, window hits      at least one at each settling stage         slow, fast
==============================  ==========================================  ===================

2.10 Clock switch with late settling
------------------------------------

The clock switch of section 2.2 is run again with the first stages of the
mux's two synchronizers replaced by a model that can settle late. They are
found in the block netlist as the registers clocked from ``clk_hr`` or
``clk_lr`` whose data comes from a register of another clock, which are
``u_clkmux/u_sync_hr/stage[0]`` and ``u_clkmux/u_sync_lr/stage[0]``
(``scripts/settle_stages.py``, which stops unless it finds exactly two).
A copy of the netlist instantiates ``settle_dfrbpq``
(``tests/models/settle_dfrbpq.sv``) in their place. The first stages of
the running-source synchronizers, clocked by ``clk_core``, keep the kit
cell.

The model keeps its state in the kit's own table and has the kit cell's
paths and timing checks, so it behaves as the kit cell outside its window.
A data change inside the window is resolved by a random choice with equal
weights, drawn from the seed, the stage's name and the times of the edge
and of the data change. The output keeps the old value, takes the new value, or is
unknown from the clock edge until it resolves to the old or the new value
after a delay drawn up to the clock period less a margin of 600 ps. The
unknown value reaches only the second stage, which samples it after it has
resolved. Each hit and each data change with its phase to the capturing
edge are written to the log.

The window is that of the setup and hold checks that the layout's SDF
gives the stage, which the block's SDF keeps for the two stages
(``sdf_async_stages.py --settle``). A negative hold limit is raised to 0,
because the simulated cell samples D at its clock edge, where silicon
would keep the old value for a change between the hold limit and the
edge. The window thus runs from the setup limit before the edge to the
edge. The margin must cover the stage's clock-to-output delay, the wire
to the second stage and the second stage's setup, which the SDF filter
adds up for each stage and corner and stops on if they exceed it.

The windows and margins of the release 4.0 layouts, as the SDF filter
reported them, are given in the table in ns. The stage is a
``sg13g2_dfrbpq_2`` in the 512x32 build and a ``sg13g2_dfrbpq_1`` in the
1024x32 option.

=======  ======  ==============  =============  ===============  ========
Build    Corner  Stage           Window,        Hold limit,      Margin
                                 rise / fall    rise / fall      needed
=======  ======  ==============  =============  ===============  ========
512x32   slow    ``u_sync_hr``   0.314 / 0.239  -0.211 / -0.105  0.490
512x32   slow    ``u_sync_lr``   0.271 / 0.244  -0.173 / -0.109  0.483
512x32   fast    ``u_sync_hr``   0.104 / 0.083  -0.067 / -0.035  0.198
512x32   fast    ``u_sync_lr``   0.093 / 0.084  -0.058 / -0.036  0.196
1024x32  slow    ``u_sync_hr``   0.410 / 0.399  -0.289 / -0.245  0.495
1024x32  slow    ``u_sync_lr``   0.439 / 0.430  -0.311 / -0.269  0.482
1024x32  fast    ``u_sync_hr``   0.164 / 0.161  -0.117 / -0.102  0.199
1024x32  fast    ``u_sync_lr``   0.185 / 0.183  -0.134 / -0.120  0.194
=======  ======  ==============  =============  ===============  ========

In each switch one crossing is asynchronous. From ``clk_hr`` to ``clk_lr``
the fall of ``en_hr``, timed from a ``clk_hr`` edge, enters
``u_sync_lr``, and from ``clk_lr`` to ``clk_hr`` the fall of ``en_lr``
enters ``u_sync_hr``. The core reset's return to ``clk_hr`` adds the
reset of the select register into ``u_sync_lr``. The other crossing of a
switch comes from the select register on the running source and has a
fixed phase. A later start of ``clk_lr`` moves every asynchronous crossing
by the same time against its capturing edge, as long as the switch's
sequence of edges stays the same. ``clk_lr`` is therefore started at
offsets from 0 to 15,950 ps in steps of 50 ps, one period of the slower
source, so that each crossing passes through a whole period of its
capturing clock. The step is shorter than the narrowest window (83 ps),
so each such pass puts at least one run inside the window. The edges of the two
sources repeat every 3,472 ns, and within that beat the phase of one
source against the other steps by 40 ps. The ten switches of a run lie at
different points of the beat, which places their crossings at different
points of that grid, and the report gives the widest part of each
capturing period that no crossing sampled.

Every offset runs with seed 1. Every offset whose run hit a window runs
again with seeds 2 to 4. Each run must meet the limits of section 2.2 and
the annotation check, end with exit code 0 and the testbench's result and
pass lines, and each settling stage must be hit at least once at each
corner. The simulations take one thread each, six at a time.

The model itself is run beside the kit cell with one SDF
(``tests/benches/settle_dfrbpq_tb.sv``, 10 ns clock, 300 ps clock to
output). The data changes once a cycle, at every picosecond from 0.5 ns
before the clock edge to 0.5 ns after it and then at random times in the
same span. The kit cell must turn unknown at exactly the edges where the
model reports a hit, and the two outputs must be equal after every other
edge. After a hit the model's output must hold the old or the new value
0.2 ns before the next edge and must have resolved within the period less
the margin, plus the clock-to-output delay. Each outcome must occur.

2.11 Partition benches and SRAM bits
------------------------------------

Four stimuli on the RTL reach what the locked testbenches leave out
(*Deneb-BFA Runs*, record of M1). ``tone_chan_gate_timing_tb`` finds the
cycles in which the partition's clock gate opens and closes from the ports.
It offers beats outside the trace window as probes, each the first
position of a one-trace average so that its result names it, and holds
``amp_valid`` and ``amp_data`` in every cycle to a model of the gate as
*Deneb-BFA Specification*, section 6, gives it: open while ``seq_run`` is
high and on the 12 edges after the last such edge, with the tone on, and
on every edge in ``test_mode``. ``tone_chan_upper_sums_tb`` builds sums from 2^28
to saturation in ``u_sum1`` to ``u_sum3`` of the 512x32 build, as
``tone_chan_upper_bank_sums_tb`` does in the option's ``u_sum1``. The
block case ``long_pairs`` walks every loop position through all three
pairs. The gate timing bench is an extra bench of the partition's
sign-off configurations of both builds, and the upper-sums bench of the
512x32 build's.

``fll_state_enables_tb`` drives the option's ``fll_state`` alone with
random requests, closing words, idle cycles and write-backs over a trace
length of 1,501, so that both loop SRAMs are used. In every cycle it holds
``B_MEN`` and ``B_REN`` of each SRAM high exactly when a request that is
not a closing word falls in its bank (position bit 10), and ``A_MEN`` and
``A_WEN`` high exactly when a write-back does. At the end the reads seen
at each ``B_REN`` must equal the state reads issued. This follows
*Deneb-BFA Specification*, section 13.5, where an idle SRAM's enables are
held low and the loop SRAMs read once for each update (4,096 reads for
4,096 writes), and section 3.7, where a closing word carries no state. The
bench also compares every stored word that comes out with the last word
written to its position, and the start state below the primed length.

In the option the block case ``workload`` also runs with
``tests/monitors/sram1024/sram_reads_monitor.sv``, which binds a monitor to
every 1024x32 SRAM and counts its reads and writes. Every read of a sum or
a loop word is written back (*Deneb-BFA Specification*, sections 3.5 and
3.6), so a monitor raises an error when its reads lead its writes by more
than 32. One access can start in each cycle, and the latency is 27 cycles
(section 13.1 of the specification). A second monitor bound to the
bench raises an error at the end unless all 10 SRAM monitors were
bound. This run is an extra bench of the option's block sign-off
configuration and is not part of ``make mutants``. On the RTL it counted
4,096 writes and no read at each partition's ``u_sum0``, 4,096 of each at
``u_state0`` and none at the upper SRAMs, as section 13.5 of the
specification has it.

``make mutants`` applies each patch of ``tests/cases/mutants/<build>`` to
a copy of the build's RTL, and in the option also the default build's
patches of the sources that both builds share. It runs the gate timing
bench, ``long_pairs``, the build's upper-sums bench and, in the option, the
loop state bench in that order and stops a mutant at the first bench that
fails. The target passes only when
every bench passes on the unchanged RTL and every patch fails a bench, and
it writes the kill table to ``mutants/run/kills.txt`` in the build's
folder (``build`` or ``build/sram1024``). A run counts as failed on the
simulator's error or fatal message or the bench's ``BENCH FAIL``. A patch that does not apply, a source that does not
build, a run without a verdict or one that runs past its time-out stops
the target as a check that could not run.

``make sram-bits`` runs every run of both levels' sign-off configurations
and ``long_pairs`` with ``tests/monitors/sram_bit_monitor.sv`` bound to
each SRAM wrapper. For every SRAM, the partition's also over all four
copies in the block, it lists the bits of the written word and of the
word that a read returns that no run carried at 0, at 1, or at all. It
fails where a run fails or prints no monitor line, and not on such a bit.

2.12 Capture timing
-------------------

The flat block of section 2.4 is also timed in the capture cycle of the
scan test, with the capture constraints (*Deneb-BFA Timing Constraints*,
section 9), at the slow, typical and fast corners and with the sign-off
runs' parasitics. The session reads the layout and writes the summary and
the worst paths as flat timing does, and ``capture-timing`` judges them as
flat timing judges each mode, port paths included. Its files go to
``build/checks-capture``, and the option's to
``build/sram1024/checks-capture``.

The session adds three findings. The endpoints that ``check_setup``
reports unconstrained are listed, and more of them than the eight of
``tests/capture/unconstrained.txt`` fail. The worst setup and hold of each
pair of capture clocks are reported as timed, beside the hold that the
four pairs with a hold false path would have if both clocks pulsed
together, which is not judged. Last, the case analysis on ``scan_en`` is
taken off and the pin is timed from the clocks' falling edge, 20 ns after
the rising edge at the pins, to every ``SCE`` pin and clock gate. It must
meet setup at the following pulse and hold at the pulse before. A missing
corner, a summary line that the check cannot read, a ``check_setup``
report that the session cannot split and a crash of the session fail the
check.

2.13 Block mutant survivor
--------------------------

Sign-off's mutant check of the block leaves ``u_adc_in.seq_last_trace``
without its reset alive in both builds (survivor 11 of the present draw).
The four flags are read only inside the partitions, where each rides with
its beat through ``in_last_trace``, the position tag and the accumulator's
stages and is used only with that beat's valid flag. Every valid flag on
that path is reset, so a flag left from before a core reset is never used.
No testbench can therefore catch the mutant, and it is proved equivalent
instead.

The proofs run on the unit ``tests/proofs/adc_in_partitions.sv``, which
holds ``u_adc_in`` and the four partitions of the build with scan held off
inside. Its other inputs, the distribution flags and the reset among them,
are free, so a proof on the unit holds in the block as well. The mutant is
``tests/proofs/last_trace_unreset.patch``.

``make mutant-proof`` reads the unchanged and the mutated RTL into one
miter and proves with property-directed reachability that no output of the
unit and no pin of its SRAMs ever differs. The SRAMs' outputs are shared
inputs of both designs, and the kit's clock gate is modelled from its
Liberty function (``tests/proofs/kit_cells.sv``). Both designs start with
every register at zero, as sign-off's own proof of a mutant does, and every
clock edge and input value is free from then on. The accumulators' power
input is cut and shared by both designs, because the mutant changes nothing
that reaches it and the mixers' multipliers would otherwise fill the miter.
``make mutant-proof-fails`` runs the same proof with the last-trace flag
taken from the first-trace flag (``tests/proofs/last_from_first.patch``)
and passes only on a difference. Both targets run in CI in both builds.

The equivalence checker was tried first and gave no answer on the survivor
(``make mutant-equiv``, which synthesizes the mutated RTL and compares it
with the unchanged RTL after two ``clk_core`` cycles of ``rst_n`` low). It
searches for a relation between the registers of the two designs. Here
each of the 40 registers on the flags' path matches its counterpart only
while the valid flag beside it is set, and the checker found no relation
of that kind. Model checking stands in for it on this mutant. The checker's lines are kept in ``tools/logs/mutant_proof.txt``.

The table gives the runs. The checker runs marked by hand used the same
job with the budget shown, the unit then still having scan ports with
``scan_en`` held at 0. The bench runs marked by hand are single runs of
``fll_state_enables_tb`` in the simulator, with the patched source in
place of ``rtl/sram1024/fll_state.sv`` for the survivor.

================================  ============  ===========  ======  ===============================
Design                            Method        Budget (s)   Time    Result
================================  ============  ===========  ======  ===============================
unit, survivor, 512x32            model check   900          7 s     equivalent, 17 frames
unit, changed flag, 512x32        model check   900          5 s     difference in frame 21
unit, survivor, 1024x32           model check   900          6 s     equivalent, 22 frames
unit, changed flag, 1024x32       model check   900          5 s     difference in frame 23
unit, ``seq_last_trace`` reset    model check   900          1.8 s   equivalent, 18 frames
to 1, 512x32 (hand, proof alone)
unit, survivor, 512x32            checker       1800         21 min  no answer
unit, changed flag, 512x32        checker       1800         41 s    difference at ``amp_data[70]``
unit, unchanged RTL (hand)        checker       300          79 s    equivalent
unit, survivor (hand)             checker       900          727 s   no answer
flat block, survivor (hand)       checker,      600          508 s   no answer
                                  ``replace``
flat block, survivor (hand)       checker,      900          731 s   no answer
                                  ``reset``
``fll_state``, survivor 98,       bench         .            < 1 s   fails in cycle 8 at ``B_REN``
1024x32 (hand)
``fll_state``, unchanged RTL,     bench         .            0.85 s  passes, 27,295 reads
1024x32 (hand)
================================  ============  ===========  ======  ===============================

A reset value of 1 is equivalent as well, for the same reason, so it cannot
serve as the bad input of the proof.

In the 1024x32 option sign-off also leaves ``u_fll_state.read_en[0]``
stuck at 1 alive (survivor 98 of the present draw). ``u_state0`` then reads
in every cycle, in idle cycles, on closing words and on requests to the
upper bank as well. The read of a stored word still happens in its own
cycle, and the capture register takes the macro's output before the next
read moves it, so a valid result keeps its word. A copy of the loop state
bench without its pin checks and read count passed the mutant with seeds
1, 2 and 3, comparing every output of a valid result but the word of a
closing word. The mutant does break *Deneb-BFA Specification*, section
13.5, at the SRAM pins. In the block case ``workload`` with the SRAM read
monitors of section 2.11 it raised the reads of ``u_state0`` from 4,096 to
11,943, one for each ``clk_core`` cycle of the 103,670.30 ns, which at
48.27 pJ a read would add about 3.65 mW to the 31.65 mW of that section.
No power run was made on it. The loop state bench of section 2.11 fails the mutant in its first idle cycle
after reset, so no proof was sought. The mutant is
``tests/cases/mutants/1024x32/state0_read_en_high.patch``.

Sign-off makes its mutants in a flattened copy of the whole block, so an
extra bench reaches them only with the block as its design under test.
With the loop state bench as an extra bench of the option's block
configuration, its mutant check still reported survivor 98, because the
bench was built on the unchanged ``fll_state``, and that bench was taken
out again. The ``workload`` run with the SRAM read monitors took its place
(section 2.11). With it, ``signoff run signoff/sram1024/deneb_bfa.toml
--only mutants -j 3`` caught 20 of 20 control mutants, 98 among them in the
``workload`` run, where ``u_state0`` showed 33 reads against no write.
Extra benches do not count at a release, where the block testbench alone
still leaves 98 alive (19 of 20). The same run with the monitors on
the 512x32 build's RTL, with the 1024x32 model read but never placed,
printed ``BENCH PASS`` and then the error ``0 SRAM read monitors bound, 10
expected``, and the simulator exited with 1.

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
``clock-switch-settle``   clock switch of the block with late-settling first stages
                          (section 2.10)
``settle-model``          the settling model beside the kit cell (section 2.10)
``clock-report``          clock report of the partition and of the flat block
``flat-timing``           setup and hold of the flat block in every mode and corner
``capture-timing``        setup and hold of the flat block in the capture cycle at every
                          corner (section 2.12)
``capture-timing-fails``  the bad inputs of the capture timing (section 5)
``views-check``           pins and blockages of both levels' hand-off views, and the block's
                          timing from them in every mode and corner
``views-check-fails``     the bad inputs of the views check
``check-netlist-cases``   the bad inputs of section 5, each of which must fail
``antenna-strict``        the strict antenna check of both levels' final GDS
``antenna-strict-fails``  the bad inputs of the strict antenna check
``eco-checks``            netlist checks and strict antenna check of a block changed by
                          ``make eco-metal``, in ``build/eco/checks`` (*Deneb-BFA Integration
                          Notes*, section 12.4)
``mutants``               the planted mutants of the build against the partition benches,
                          ``long_pairs`` and the option's loop state bench (section 2.11)
``mutants-fails``         a patch that rewords a comment, which must fail ``mutants``
``sram-bits``             the table of SRAM word bits seen at 0 and 1 (section 2.11)
``sram-bits-fails``       the gate timing run without the monitor's bind file, which must
                          fail ``sram-bits``
``ci-apply-reset-lr``     ``apply_reset_lr`` on the build's RTL and on the changed ring
                          (section 2.8)
``ci-ring-reset-apply``   ``ring_reset_apply_tb`` on the build's RTL and on the changed
                          sequencer (section 2.8)
``mutant-proof``          the block's surviving mutant proved against the RTL (section 2.13)
``mutant-proof-fails``    a mutant that changes the results, which the proof must tell apart
``mutant-equiv``          the equivalence checker on the same mutant, which gives no answer
``mutant-equiv-fails``    the equivalence checker on the changed flag, which must differ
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
``SETTLE_CORNERS``   ``slow fast``       SDF corners of the clock switch with late settling
``SETTLE_OFFSETS``   ``0:50:16000``      its ``clk_lr`` offsets in ps, as start, step and end
``SETTLE_SEEDS``     ``4``               seeds of each offset whose run hit a window
``SETTLE_JOBS``      ``6``               its simulations at a time
``FLAT_PARASITICS``  ``signoff``         SPEF of the sign-off runs, or ``flow`` for the
                                         layouts' own extraction at every corner
===================  ==================  ===================================================

``make signoff`` runs ``netlist-checks``, ``flat-timing``, ``views-check``,
``antenna-strict-fails`` and ``antenna-strict`` after the sign-off runs of
both levels, and ``make handoff`` before ``views-check``. ``flat-timing``
reads the sign-off runs' parasitics in ``build/signoff``
(``SIGNOFF_RUN_tone_chan`` and ``SIGNOFF_RUN_deneb_bfa`` name other
folders) and ``flow`` needs no sign-off run. ``views-check`` reads
``build/handoff`` and the block's sign-off run, and stops when either is
missing. The hand-off and the views check take the block's own build in
``build/deneb_bfa`` and its sign-off run in ``build/signoff/deneb_bfa``.
In release 1.1 they took the block with ECO 1 and that block's own
sign-off run.

When the block is routed, the same targets run with
``BLOCK_STAGE=6_final BLOCK_SPEF=<block SPEF>``, and the clock report then
loses its estimate label.

4 Results
=========

The runs below were made on the routed layouts of run R4 (*Deneb-BFA Runs*),
the netlist checks with the layouts' own SPEF, and flat timing with the
SPEF of the sign-off parasitics of both levels.

==========  ==========================================  ==============================  ========
Run         Target and input                            Result                          Verdict
==========  ==========================================  ==============================  ========
N9          ``scan-shift-tone_chan``, typical SDF       4 chains (375, 374, 375, 374)   PASS
N10         ``scan-shift-deneb_bfa``, typical SDF       26 chains, every bit right      PASS
N11         ``clock-switch``, three corners, before     4 of 18 runs: ``clk_core``      FAIL
            the first-stage filter                      unknown after a first stage
N12         ``clock-switch``, three corners             18 runs, shortest phase         PASS
                                                        4.338 ns, switches of at most
                                                        68.5 ns
N13         ``clock-report-tone_chan``                  skew 0.064 ns slow,             PASS
                                                        0.042 ns fast
N14         ``clock-report-deneb_bfa``                  insertion 4.561 to 5.028 ns,    PASS
                                                        skew 0.465 ns
N15         ``flat-timing``, layouts of run R3          hold -0.046 ns inside the       FAIL
                                                        partitions, fast corner
N16         ``flat-timing``                             9 pairs, worst hold +0.053 ns   PASS
N17         ``check-netlist-cases``                     6 bad inputs caught             PASS
N18         ``views-check``, hand-off netlist without   97 partition and 624 block      FAIL
            the antenna diodes                          diode pins of the SPEF missing
N19         ``views-check``                             both levels' pins pass, 9       PASS
                                                        pairs within 0.111 ns
N20         ``views-check-fails``                       16 bad inputs caught            PASS
N21         ``views-check``, block SPEF of the          SPEF names 10,621 instances     FAIL
            sign-off run of the layouts of run R3       with other masters, setup
                                                        -1.709 ns at ``hr``, slow
N22         ``scan-shift-deneb_bfa``, layouts of R12    26 chains, longest 687 flops    PASS
N23         ``clock-switch``, layouts of R12            18 runs, shortest phase         PASS
                                                        4.334 ns, switches of at most
                                                        68.3 ns
N24         ``clock-report-deneb_bfa``, layouts of R12  insertion 4.653 to 4.894 ns,    PASS
                                                        skew 0.216 ns
N25         ``flat-timing``, layouts of R12             9 pairs, register hold          PASS
                                                        +0.043 ns, setup +0.520 ns
N26         ``views-check``, clean run of ``f8f1536``   pins and 9 pairs of timing      PASS
N27         ``antenna-strict-fails``                    bare and late caught, early     PASS
                                                        passed, empty stopped
N28         ``antenna-strict``, layouts of R12          no marker at either level       PASS
                                                        (4 and 21 minutes)
N29         ``scan-shift``, release 2.0 (F6)            4 and 26 chains, longest 689    PASS
                                                        flops
N30         ``clock-switch``, release 2.0 (F6)          18 runs, shortest phase         PASS
                                                        4.322 ns, switches of at most
                                                        68.3 ns
N31         ``clock-report``, release 2.0 (F6)          insertion 4.687 to 4.968 ns,    PASS
                                                        skew 0.270 ns, ports 0.169 ns
N32         ``flat-timing``, release 2.0 (F6)           9 pairs, register hold          PASS
                                                        +0.030 ns, setup +0.628 ns
N33         ``views-check``, release 2.0 (F6)           pins and 9 pairs within         PASS
                                                        0.022 ns
N34         ``antenna-strict``, release 2.0 (F6)        no marker at either level       PASS
N35         clock report on a netlist older than its    stopped: netlist older than     FAIL
            database (L6)                               the database, as it must
N36         ``capture-timing``, release 4.0, 512x32     3 corners, register hold        PASS
            (F7)                                        +0.009 ns, 8 unconstrained
N37         ``capture-timing``, release 4.0, 1024x32    3 corners, register hold        PASS
            (H3)                                        +0.065 ns, 8 unconstrained
N38         ``capture-timing-fails``, both builds       4 bad inputs caught in each     PASS
N39         ``settle-model``                            hits at exactly the kit cell's  PASS
                                                        unknown edges, all outcomes
N40         ``clock-switch-settle``, release 4.0,       1,084 runs, 658 window hits,    PASS
            512x32 (F7)                                 shortest phase 4.331 ns,
                                                        switches of at most 68.1 ns
N41         ``clock-switch-settle``, release 4.0,       1,186 runs, 834 window hits,    PASS
            1024x32 (H3)                                shortest phase 4.316 ns,
                                                        switches of at most 68.8 ns
N42         ``clock-switch-settle-fails``, draws        bypass not caught: 174 runs     FAIL
            seeded from the edge time alone             pass
N43         ``clock-switch-settle-fails``               bypass caught: ``clk_core``     PASS
                                                        unknown in 4 of 174 runs
N44         ``settle-model-fails``                      late resolution caught          PASS
N45         ``clock-switch-settle``, release 4.0,       1,186 runs, 845 window hits,    PASS
            1024x32 (H3), draws seeded from the edge    shortest phase 4.316 ns,
            and the data change                         switches of at most 68.8 ns
N46         ``clock-report``, sign-off parasitics,      ``lr`` slow 4.704 to 5.117 ns,  FAIL
            512x32 (F7)                                 61 sinks above 5.1 ns
N47         ``clock-report``, sign-off parasitics,      ``hr`` slow 4.803 to 5.127 ns,  FAIL
            1024x32 (H3)                                31 sinks above 5.1 ns
N48         ``views-corners``, both builds after the    every corner's view holds the   PASS
            typical views were written again            slow view's arcs and area
N49         ``views-corners`` on release 4.0's typical  199 arcs against 247, area      FAIL
            views of the block                          2,319,253 against 8,310,926
N50         ``views-corners-fails``, both builds        the dropped ``scan_in[0]``      PASS
                                                        caught
N51         ``ci-ring-reset-apply``, both builds        every point old or new, new     PASS
                                                        from 6.0 to 6.2 cycles (``hr``
                                                        idle), 64.8 to 65.0 (trace);
                                                        6.4 to 6.6 and 67.4 to 67.6
                                                        (``lr``)
N52         ``ring_reset_apply_tb`` on the changed      10 points with neither outcome  PASS
            sequencer, both builds                      in each sweep, from 4.2
                                                        cycles (``hr`` idle)
N53         ``ring_reset_apply_tb`` on the RTL of       the same 10 points in each      FAIL
            release 4.1, both builds                    sweep: no result from the
                                                        first trace, A's 41 from the
                                                        second
N54         ``ring_reset_apply_tb`` on the block's two  every point old or new: not      FAIL
            new control survivors, 512x32               killed
K8          ``signoff-checks``, release 4.2, 512x32     scan, switch (4.335 ns,         PASS
            (K1)                                        67.3 ns), late settling (1,114
                                                        runs), flat, capture, views,
                                                        antenna
K8          the same, 1024x32 (K6)                      scan, switch (4.337 ns,         PASS
                                                        67.9 ns), late settling (1,093
                                                        runs), flat, capture, views,
                                                        antenna
K8          ``clock-report``, sign-off parasitics,      ``lr`` slow 4.769 to 5.216 ns,  FAIL
            512x32                                      7,100 sinks above 5.1 ns
K8          ``clock-report``, sign-off parasitics,      ``lr`` slow 4.561 to 5.136 ns,  FAIL
            1024x32                                     877 sinks above 5.1 ns
V3          ``signoff-checks``, release 4.3, 512x32     scan, switch (4.337 ns,         PASS
                                                        67.5 ns), late settling (1,114
                                                        runs), flat, capture, views,
                                                        antenna; notes after
                                                        ``notes-update``
V3          the same, 1024x32                           scan, switch (4.333 ns,         PASS
                                                        68.1 ns), late settling (1,081
                                                        runs), flat, capture, views,
                                                        antenna; notes after
                                                        ``notes-update``
V3          ``clock-report``, sign-off parasitics,      ``lr`` slow 4.614 to 4.913 ns,  PASS
            512x32                                      no sink above 5.1 ns
V3          ``clock-report``, sign-off parasitics,      ``lr`` slow 4.506 to 4.774 ns,  PASS
            1024x32                                     no sink above 5.1 ns
==========  ==========================================  ==============================  ========

The table gives the chains of N10. Chains 0 to 15 are those of the
partitions, four for each of ``u_tone0`` to ``u_tone3``.

===========  ============  =======  ============  ===============
Chains       Clock         Flops    Bits checked  Wrong bits
===========  ============  =======  ============  ===============
0 to 15      ``scan_clk``  374-375  377-378       0
16 to 21     ``scan_clk``  682-688  64-70         0
22           ``clk_sys``   63       64            0
23 to 25     ``ring_clk``  528-529  64-65         0
===========  ============  =======  ============  ===============

The clock report of N14 is given in the table, at the slow and fast
corners in modes ``hr`` and ``lr``.

======  ======  =======  ===============  =====  ==============  ===========
Mode    Corner  Sinks    Insertion (ns)   Skew   Partition skew  Port offset
======  ======  =======  ===============  =====  ==============  ===========
hr      slow    10,141   4.561 to 5.027   0.465  0.064           0.051
hr      fast    10,141   2.003 to 2.178   0.175  0.043           0.032
lr      slow    10,141   4.563 to 5.028   0.465  0.064           0.051
lr      fast    10,141   2.004 to 2.179   0.175  0.043           0.032
======  ======  =======  ===============  =====  ==============  ===========

N11 failed at offsets 0 and 7300 ps of the slow and typical corners, each
time on a setup check at ``u_clkmux/u_sync_hr/stage[0]``, and N12 is the
same set of runs with the block's SDF filtered as section 2.2 describes.
N15 ran on the layouts of run R3, whose hold repair used a margin of
0.1 ns. It found 16 endpoints short of hold at the fast corner, all at
SRAM address pins, -0.046 ns inside each partition and -0.002 ns at a loop
SRAM once those were mended, and it led to the margin of 0.2 ns of run R4.
The table gives N16.

======  ======  =========  ========  ==========  =========
Mode    Corner  Setup      Hold      Port setup  Port hold
======  ======  =========  ========  ==========  =========
hr      slow    +0.609     +0.139    +2.078      +0.265
hr      typ     +3.502     +0.129    +2.713      +0.210
hr      fast    +3.790     +0.053    +3.072      +0.104
lr      slow    +3.517     +0.238    +2.078      +0.275
lr      typ     +3.742     +0.129    +2.713      +0.216
lr      fast    +3.862     +0.053    +3.072      +0.107
shift   slow    +3.293     +0.238    +0.622      +0.001
shift   typ     +3.607     +0.129    +3.523      +0.061
shift   fast    +3.790     +0.053    +5.133      +0.015
======  ======  =========  ========  ==========  =========

On the layouts of run R3 the port paths read up to -0.304 ns of hold in
mode ``shift`` at the slow corner, where the block's sign-off passed them.
The partitions' registers arrive about 0.09 ns before the block's own at
the fast corner and pull the flat mean earlier. The 640 SRAM outputs
``A_DOUT``, which nothing reads, have no parasitics and are counted apart.

N18 to N21 read the hand-off of the layouts of run R4, N18 to N20 with the
parasitics and figures of the sign-off runs F2 and F3 (*Deneb-BFA Runs*). In N18 the
hand-off netlist was the flow's final netlist, which leaves out the antenna
diodes that the SPEF loads, so ``make handoff`` now takes the netlist with
the diodes. Its timing passed, since the timer passes over SPEF nodes that
the netlist lacks. The table gives N19, in ns.

======  ======  ======  ========  ======  ======  ========  ======
Mode    Corner  Setup   Sign-off  Diff.   Hold    Sign-off  Diff.
======  ======  ======  ========  ======  ======  ========  ======
hr      slow    0.922   0.923     -0.001  0.232   0.175     +0.057
hr      typ     2.786   2.786     -0.000  0.179   0.179     +0.000
hr      fast    3.130   3.130     -0.000  0.102   0.102     +0.000
lr      slow    2.179   2.179     -0.000  0.318   0.319     -0.000
lr      typ     2.786   2.786     -0.000  0.179   0.179     +0.000
lr      fast    3.130   3.130     -0.000  0.102   0.102     +0.000
shift   slow    1.568   1.566     +0.002  0.208   0.319     -0.111
shift   typ     3.624   3.624     -0.000  0.179   0.179     +0.000
shift   fast    3.802   3.802     +0.000  0.102   0.102     +0.000
======  ======  ======  ========  ======  ======  ========  ======

The hold of mode ``hr`` at the slow corner is that of
``u_clkmux/en_hr`` to ``u_clkmux/u_sync_src_hr/stage[0]``, whose capture
clock passes ``u_clkmux/u_test_nand_func`` with its other input held by
``test_mode``. The hold of mode ``shift`` at the slow corner is that of
``adc_data[11]`` to ``u_adc_in/cap_data[11]``, 0.208 ns against 0.532 ns in
sign-off for the same path, since the two timers take the port budget from
different reference registers. The three reset inputs are timed by their
``set_max_delay`` alone in every mode, as is the ring reset's synchronizer
input in modes ``hr`` and ``lr``, where ``scan_clk`` is waived. In mode
``shift`` the same holds for the inputs of the three reset synchronizers of
the FIFO and the ring and for ``core_rst_n`` of the four partitions.

N21 timed the hand-off with the parasitics of the block's sign-off run on
the layouts of run R3, which had stayed in ``build/signoff``. Its report
names the DEF of run R4 among its inputs, which was written while that run
went on, so its inputs appear to be hashed when it ends. The comparison of
the SPEF with the netlist and the slacks caught it.

N40, N41 and N45 ran on the final netlists of both builds of release 4.0,
which run J1 rebuilt with the same DEFs, with SDF from
their own parasitics, three simulations at a time. N40 took 23.8 minutes
and N41 28.6 minutes on three jobs, and N45 15.8 minutes on the six jobs
of ``SETTLE_JOBS``. The table gives the hits by
stage and outcome, the shortest ``clk_core`` phase and the longest switch
over every run, and the widest stretch of the capturing period that no
crossing sampled (gap), all in ns, from N40 for the 512x32 build and N45
for the 1024x32 build. Every run
passed, and every gap is shorter than the corner's narrowest window.

=======  ======  =====  ===============  =====  ===  ===  ====  ========  =========  ======  =====
Build    Corner  Runs   Stage            Hits   Old  New  Late  Runs hit  Phase      Switch  Gap
=======  ======  =====  ===============  =====  ===  ===  ====  ========  =========  ======  =====
512x32   slow    650    ``u_sync_hr``    373    122  118  133   326       4.331      66.03   0.020
512x32   slow    650    ``u_sync_lr``    133    36   47   50    132       4.331      66.03   0.030
512x32   fast    434    ``u_sync_hr``    112    37   33   42    112       4.338      68.06   0.020
512x32   fast    434    ``u_sync_lr``    40     17   12   11    40        4.338      68.06   0.050
1024x32  slow    665    ``u_sync_hr``    381    146  139  96    333       4.316      67.52   0.020
1024x32  slow    665    ``u_sync_lr``    176    54   59   63    176       4.316      67.52   0.030
1024x32  fast    521    ``u_sync_hr``    168    65   51   52    164       4.331      68.78   0.020
1024x32  fast    521    ``u_sync_lr``    120    38   48   34    120       4.331      68.78   0.030
=======  ======  =====  ===============  =====  ===  ===  ====  ========  =========  ======  =====

In N41 and N42 the model seeded each draw from the edge time alone, so the
runs that hit the same ``clk_hr`` edge drew alike under one seed, and the
outcomes varied mainly with the seeds of the second pass. N42, the bad
input of section 5 on that model, drew the same late resolution for every
run that hit a given edge, and none of its 11 late outcomes came after the
enable's edge, so the bypass passed. The draw now also takes in the time
of the data change, with which N40, N43 and N45 ran. N45 repeats N41 with
it, and both passed every run. A run of N40 with the earlier draw had also
passed every run, with 659 hits.

N36 and N37 timed the capture cycle on the final layouts of both builds of
release 4.0, which run J1 rebuilt with the same
DEFs. The table gives their worst slack in ns. Every corner left the same
eight endpoints unconstrained, and no path joins ``clk_sys`` and
``ring_clk``.

=======  ======  =======  ======  ==========  =========
Build    Corner  Setup    Hold    Port setup  Port hold
=======  ======  =======  ======  ==========  =========
512x32   slow    +28.687  +0.243  +18.131     +0.391
512x32   typ     +32.521  +0.105  +19.728     +0.222
512x32   fast    +35.653  +0.009  +20.651     +0.125
1024x32  slow    +26.766  +0.175  +16.828     +0.304
1024x32  typ     +31.617  +0.106  +18.726     +0.135
1024x32  fast    +35.330  +0.065  +19.848     +0.049
=======  ======  =======  ======  ==========  =========

The least register hold of N36, 0.009 ns at the fast corner, is the scan
path from ``u_ring/cfg_held[525]`` to ``u_ring/cfg_held[621]``, which the
flat timing of every mode reads the same at that corner. Setup between the groups kept at
least 26.766 ns. The worst setup is that of the capture cycle's port
paths, from ``ring_capture`` to the held copy's clock gates, whose input
budget is 16 ns.

5 Bad inputs
============

The table gives each bad input and the failure that its target must
report. All six were caught in run N17.

=============================================  ======================  ==========================================
Bad input                                      Target                  Failure
=============================================  ======================  ==========================================
``tone_chan_scan_enable_low.sed``: one flop    ``scan-shift-fails``    64 wrong bits on chain 2
with ``SCE`` tied low
``deneb_bfa_enable_rising.sed``: ``en_hr``     ``clock-switch-fails``  high phase of 0.000 ns
clocked on the rising edge of ``clk_hr``
``deneb_bfa_lr_enable_stuck.sed``: ``en_lr``   ``clock-switch-fails``  no ``clk_core`` from the new source
held low
``tone_chan_clock_leaf_load.awk``: 0.5 pF on   ``clock-report-fails``  skew 0.595 ns over 0.5 ns
one clock leaf of the partition
``spef_caps_x3.awk``: every capacitance of     ``flat-timing-fails``   setup worst -2.537 ns at ``hr``, slow
the partitions' SPEF times 3
the partition's typical SDF, which holds no    ``sdf-stages-fails``    0 synchronizer first stages found
synchronizer, through the first-stage filter
=============================================  ======================  ==========================================

``capture-timing-fails`` runs the bad inputs below, the first a timing
run at the fast corner and the others copies of the good run's files. All
four were caught in each build in run N38.

=============================================  ==========================================================
Bad input                                      Failure
=============================================  ==========================================================
``deneb_bfa_hold_cells.sed``: every hold       hold worst -0.220 ns at 90 endpoints (512x32) and
delay cell of the block a ``sg13g2_buf_1``     -0.199 ns at 86 (1024x32), nearly all at the loop
                                               SRAMs' data and address pins
the fast corner's summaries left out           ``fast.txt`` missing
a line that the check does not know in the     unparsed line
slow corner's capture summary
the list of expected endpoints without its     8 unconstrained endpoints, 7 expected
last name
=============================================  ==========================================================

The views check has the bad inputs below, each a copy of the hand-off with
one file changed. ``views-check-fails`` runs them all, the timing cases in
mode ``hr`` at the slow corner, and all sixteen were caught in run N20.

==================================================  ===================================================
Bad input                                           Failure
==================================================  ===================================================
``liberty_drop_pin.awk``: ``tone_chan_lr_typ.lib``  1 pin of the LEF missing from the view:
without ``seq_run``                                 ``seq_run``
``liberty_drop_pin.awk``: the fast ``hr`` view      ``amp_data[5]`` in the bus type without a pin
without the group of ``amp_data[5]``                group
``lef_drop_obs.awk``: the partition's LEF without   no blockage on Metal3, and 555,350 drawn Metal3
its Metal3 blockage                                 shapes outside the blockages and pins
``gds_edit_label.py``: the label ``amp_valid``      1 GDS label not on a shape of its LEF pin
5 um off its pin
``gds_edit_label.py``: the label ``seq_run``        1 GDS label naming no LEF pin, 1 LEF pin without
renamed ``seq_runs``                                a GDS label
``def_move_pin.awk``: ``amp_valid`` 2 um along x    1 pin with other shapes in the LEF than in the DEF
in the partition's DEF
the partition's netlist with ``amp_valid``          ``amp_valid`` of the LEF and of the SPEF missing
renamed ``amp_ready``                               from the netlist, ``amp_ready`` missing from the
                                                    LEF
the partition's netlist with ``amp_valid`` an       1 pin with another direction in the LEF than in
input                                               the netlist
the block's final netlist without the antenna       624 instance pins of the SPEF missing from the
diodes                                              netlist
the block's netlist with ``clkbuf_0_clk_hr`` an     1 instance with another master in the netlist
``sg13g2_inv_8``
``u_tone0``'s ``amp_valid`` connected as            pin ``amp_ready`` not in the partition's LEF
``amp_ready``
the block's typical SPEF left out                   hand-off file missing
the block's SDC without the delays of ``ring_so``   ``ring_so`` unconstrained
the block's SDC with ``clk_core``'s setup           setup 0.622 ns against 0.923 ns, off by -0.301 ns
uncertainty in ``hr`` at 0.561 ns
``spef_drop_net.awk``: the block's slow SPEF        1 loaded driver without parasitics
without ``u_clkmux/en_hr``
``def_move_pin.awk``: ``clk_hr`` moved in the       the sign-off run timed another DEF
block's DEF
==================================================  ===================================================

The strict antenna check has the bad inputs below, small layouts that
``antenna_cases.py`` writes. Each is an inverter whose input carries a
20 by 20 um Metal2 plate, about 450 times its gate area. All four behaved
as listed in run N27.

=================================================  ===============================================
Bad input                                          Result
=================================================  ===============================================
``bare``: no diode                                 12 markers, ``Ant.b`` from Metal2 up
``late``: a diode joined only through Metal3,      12 markers, ``Ant.b`` from Metal2 up
which the kit's deck counts as protection
``early``: the diode on the plate, on Metal2       no marker (the one case that must pass)
``empty``: the plate alone, without cells          the check stops, since no gate was checked
=================================================  ===============================================

The clock switch with late settling has the bad inputs below. The first
two are make targets, which ``check-netlist-cases`` runs, and the others
were each run once by hand on the 512x32 build of release 4.0.

====================================================  ================================================
Bad input                                             Failure
====================================================  ================================================
``deneb_bfa_sync_hr_bypass.sed``: ``en_hr`` fed from  ``clk_core`` unknown in 4 of 174 runs at the
``u_sync_hr/stage[0]``                                slow corner (N43)
(``clock-switch-settle-fails``)
the model's bench with a margin of 0                  "model resolved 9.772 ns after the edge"
(``settle-model-fails``)
the stage search on the partition's netlist           "0 first stages on clk_hr clk_lr, 2 expected"
the 512x32 build's slow settling SDF through the      "needs 490 ps before the next edge, more than
filter again, with a margin of 450 ps                 the margin of 450 ps"
the fast corner at offsets 50 to 300 ps only          "no run hit the window" at both stages
runs stopped after 2 s (``SETTLE_TIMEOUT=2``)         "no result line" in every run
====================================================  ================================================

The ``HOME`` check of ``make signoff`` was seen to fail once:
``make signoff-home`` with ``HOME`` unset ended "HOME is not set" while
ECO 1 was made (*Deneb-BFA Runs*, record of E1).

Release 1.1's checks of ECO 1 were each seen to fail on a bad input, as
the same record gives. The run ``freeze`` on release 1.0's RTL ended BENCH FAIL at
the first frozen average, as the check expected. With one digit of the
block's recorded sha256 changed, the comparison ended "the final DEFs
differ from release 1.0's". The script that wrote the patched copy's
design file stopped on a run without a case and on a copy that lacked a
file.

6 Not yet checked
=================

The following are not checked, or are checked only in part.

* The switch-time limit of 8 ``clk_lr`` cycles has been seen to fail only
  on a switch that never ends, not on one that ends late.
* The forced select leaves out the ring and the apply. Switches made by a
  configuration update are simulated only in the RTL, by the block
  testbench's case ``lr_switch``.
* Late settling is simulated only at the two first stages of the mux's
  synchronizers on ``clk_hr`` and ``clk_lr`` (section 2.10). The first
  stages of the running-source synchronizers and of every other
  synchronizer take the new value at once in the clock switch and scan
  shift simulations.
* A settling stage resolves at least 600 ps before its next edge. A later
  resolution, which reaches the second stage's window, and the second
  stage's own settling are not simulated.
* The clock switch with late settling runs at the slow and fast corners,
  not at the typical one. Its bad input runs at the slow corner of the
  512x32 build only, and is caught in 4 of its 174 runs.
* N41, on the 1024x32 option, ran with draws seeded from the edge time
  alone (section 4) and was not repeated with the present model.
* The simulations use one set of wire values at every corner, and the
  SDF's largest values, so hold in the scan chains is not checked with the
  fastest wires. Flat timing covers it at the fast corner.
* Flat timing judges the port paths against the mean clock arrival at the
  block's own registers, taken as one time, as sign-off's port budgets
  count them. Until release 4.0 it reported them against a mean that took
  in the partitions' registers and the SRAMs, and did not judge them
  (*Deneb-BFA Runs*, record of H1, section 5).
* Capture timing times one pulse of one capture group, with its data
  launched at the last shift edge. A second capture pulse, both groups in
  one cycle and a capture at the functional period are not timed, and the
  hold of the crossings with both groups pulsed is reported, not judged.
* ``scan_en`` is timed changing 20 ns after the rising edge only. The
  window of *Deneb-BFA Timing Constraints*, section 9.2, is read from its
  slacks there.
* The capture constraints are read by no sign-off run, so sign-off's
  checks of constraints and exceptions have not judged them. A
  ``check_setup`` report that the capture session cannot split, or whose
  count differs from its list, has not been seen to stop the session on
  a bad input.
* The clock switch cases of section 5 run without delays.
* The block testbench places the ring reset against an apply only at the
  offsets of section 2.8, and the run in mode ``lr`` is played in CI, not
  by sign-off's bench. The sub-cycle sweep of ``ring_reset_apply_tb`` runs
  in CI on the RTL only, with the bench's clock phases, and is not among
  sign-off's benches.
* Sign-off's mutant check of the block on release 4.2's RTL, which
  release 4.3 keeps, leaves two control mutants alive in both builds: the
  ``!cfg_apply`` term of the sequencer's apply request held at 1 and the
  idle and ring-up terms of the ring's ``start_capture`` held at 1. ``ring_reset_apply_tb`` does not kill them
  either (N54). They are taken as equivalent by reasoning (*Deneb-BFA
  Integration Notes*, section 13), not by a proof.
* The block's surviving mutant is proved equivalent from a start of zeros,
  with the accumulators' power input cut, and not by the equivalence
  checker (section 2.13). Sign-off still lists it as a survivor.
* In the 1024x32 option, ``u_fll_state.read_en[0]`` stuck at 1 is caught
  by the loop state bench of ``make mutants`` and by the SRAM read monitors
  of an extra bench. At a release, where only the block testbench counts,
  it still survives sign-off's mutant check (section 2.13). The monitors
  run with ``workload`` only. Every reset in mid-trace leaves its reads in
  flight unwritten (16 in the case ``resets``), so cases with several
  resets can pass the limit of 32 without a fault.
* The views check compares the worst slack of each mode and corner with
  sign-off, not each path. A path can move further without showing, as the
  port path of mode ``shift`` does (section 4).
* The views check times the block only. The partition's views are timed
  inside it, and the partition's own timing from its views is not checked.
* Blockages are checked on the metal layers only, not on the cut layers,
  and the LEF's antenna figures and the Liberty's arcs and tables are not
  compared with anything. The SDC is read as the project's own file.
* The views check reads the inputs that sign-off recorded for its run, which
  are hashed when the run ends (section 4, N21).
* The run ``freeze`` is not run on an RTL without the freeze. It failed
  on release 1.0's RTL in release 1.1's build (section 5).
* The digests of the final DEFs are recorded and not compared, so a
  rebuild is not checked against an earlier build of the same commit.
* ``eco-checks`` has not run since the rules of a metal change moved into
  their own files (*Deneb-BFA Integration Notes*, section 12.4).
* These findings of the views check have not been seen to fail on a bad
  input: a LEF macro of another name or class, a DEF die other than the LEF
  size, a supply pin that is a signal in the DEF, other supplies in a
  Liberty view, a bus bit outside its bus type, a partition pin connected
  with another width, and a count of ``check_setup`` that differs from its
  list.
* Extra benches do not count at a release, so the five drain mutants of
  the partition, and in the option bit 28 of ``u_sum1``'s read word,
  still survive a release run of sign-off's mutant check. ``long_pairs``
  is not an extra bench of the block's sign-off configurations.
* An SRAM bit seen at both values was carried by the SRAM, which does not
  show that a bench checks the result that depends on it. The planted
  faults show it only for bits 28 and 31 of the upper sums and bits 30 and
  31 of the upper loop words.
