.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=======================
Deneb-BFA Design Review
=======================

1 Method
========

The plan was read by reviewers who had no part in it and who received only
the statement of work and the plan. They worked concrete cases through it
(area and pins against the floorplan, budgets across boundaries and corners,
clocks, power, resets, mode changes and the data path's own hazards) and
reported only faults with a failing case. A second round read the plan for
further cases. A third round read the specification after it had changed
the architecture for the second round's cases. A fourth round read the
changes made during layout closure: the corner scales and hold margins,
the ECO stage after routing, the partition view for every mode, the
block's shift-mode repair and the spare cells (findings 26 to 33). A fifth
round read ECO 1, the loop freeze, with its RTL patch and a first version of
its layout script, and worked the first update beyond the primed length, a
freeze set or released within an average, ``loop_en``, the closing word, a
core reset and a clock switch through it (findings 34 to 41). A sixth
round read release 2.0's change, in its first form: the staging copy
removed, the held copy's reset delayed by a synchronizer, and clock gates
on the ring's banks and the FIFO's entries. It worked ring updates while a
transfer waits, back-to-back updates, the status bits, ring and core
resets and a clock switch with a transfer pending, a freeze set by the
pending update, scan shift and capture, the gates' enables against the
edge, hold at gated registers and the held copy's reset net (findings 42
to 49). That reviewer ran the simulator and the sign-off bench on its own
copies. A seventh round read release 3.0's floorplan plan (specification
section 12, in its first form with a loop column one SRAM wide) and
measured release 2.0's routed layout against it: the sample path, port
hold, insertion, the band's and channels' capacity, static drop, the SRAM
arrangement, scan and spare cells (findings 50 to 55). An eighth round read
the plan of the 1024x32 memory option (specification section 13, in its
first form) against the option's targets and measured the option's first
layouts, those of run H2: the SRAM read paths, the insertion window, the
pins and channels that global routing needs, the clock tree's reach to the
macros, the outline's arithmetic and the bank select (findings 56 to 61).
A ninth round read release 4.1's hand-off of both builds as the chip's
integration would, from the integration notes, the README and the
hand-off views, and checked them against the final DEFs, GDS and sign-off
reports with scripts and timing sessions of its own: pins, obstructions,
supply straps, clock pin loads, the views' arcs by corner, arrivals, port
budgets, power and the test section (findings 62 to 75). No flow was run
by the reviewers.

2 Findings
==========

The table lists each finding with its severity, the fix and the test or
run that covers it. Tests are named as ``run:NAME`` for a run of the
testbench, and flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Five SRAM columns of 1,451 um each need 7,255 um, more than a
       7.2 mm outline before any channel.
     - serious
     - Outline about 7.40 x 1.48 mm (still 5:1), 20 um channels, the extra
       height to a 150 um north band.
     - floorplan script and the floorplan check in CI
   * - 2
     - A core reset alone with write pointer 17 and read pointer 12 makes
       the read side see three Gray bits change at once and send stale
       words. A system reset alone replays delivered words.
     - serious
     - Either reset clears both pointers, each side released by its own
       synchronizer. No write and no ``res_tvalid`` until both sides are out
       of reset. Results in the FIFO are lost.
     - ``run:resets`` (each reset alone with the FIFO partly full), ``run:reset_min``
   * - 3
     - With ``mode_lr`` driving the mux straight from the ring, a ring reset
       alone moved ``clk_core`` to ``clk_hr`` under a running core. A core
       reset clearing the enable flops cut phases to 2.5 ns.
     - serious
     - The select is a ``clk_core`` register loaded only when an update is
       applied. Enable flops have no reset. No trace starts until the running
       source matches the mode.
     - ``run:lr_switch``, ``run:resets``
   * - 4
     - With an update toggle, the core's configuration after a one-sided reset
       depended on the parity of earlier updates.
     - serious
     - Level request and acknowledge. The core captures once after its own
       reset. A ring reset alone sends no update.
     - ``run:resets`` (update during a core reset), ``run:reset_min`` (core reset at 32 offsets of an update)
   * - 5
     - NAND, OR and mux levels add 67 to 92 ps of duty-cycle distortion, so a
       4.340 ns ``clk_hr`` phase falls under 4.3 ns at the mux output.
     - serious
     - NAND-NAND mux with matched rise and fall. At most 30 ps lost. Phases
       measured at the mux output on the routed netlist at all corners.
     - switching simulation (not yet run on a routed netlist)
   * - 6
     - The loop reads its state from SRAMs that nothing writes first, so X
       reaches every estimate.
     - serious
     - The first update after a core reset, a loop start or a longer trace
       uses the start estimate, a zero integrator and the bracketing pair.
     - ``run:workload`` (first averages checked), four-state check (``make xcheck``)
   * - 7
     - A partition clock enable that falls with the last sample freezes the
       trace's last 10 positions in the pipeline.
     - serious
     - The gate stays open 12 cycles after the trace window closes.
     - ``run:lengths`` (trace followed by a long gap), ``run:workload`` (latency checked)
   * - 8
     - A start 14 positions after the previous one (length 32) makes the loop
       read position 0 in the cycle in which it is written.
     - minor
     - A start before *L* valid beats is flagged and its trace not processed.
     - ``run:early``
   * - 9
     - Unrounded 27-bit I and Q give a 53-bit power, and 256 such sums
       overflow 32 bits.
     - minor
     - Power rounded to 24 bits, sums saturate.
     - ``run:averages`` (full-scale tones over 256 traces)
   * - 10
     - Port registers can meet insertion and skew targets and still miss
       sign-off's window around the mean arrival by 0.6 ns.
     - minor
     - Every port-path register within 0.25 ns of its clock's mean arrival.
     - clock report of the flow, sign-off's clocks check (not yet run)
   * - 11
     - A change of ``mode_lr`` after trace 100 of 256 mixes samples at two
       rates in one sum. A tone switched on mid-average adds to stale words.
     - serious
     - Updates are applied only between traces with the pipeline drained,
       all fields at once, and restart the average.
     - ``run:update_mid``, ``run:lr_switch``
   * - 12
     - A full FIFO drops the beat with ``res_tlast``, so two traces merge into
       one packet, and dropped beats shift every later estimate to another
       position.
     - serious
     - The result word carries the position. A result needs two free entries,
       the last position one. Dropped results are counted and flagged.
     - ``run:overflow``
   * - 13
     - A core reset alone cleared the read side asynchronously, so
       ``res_tvalid`` fell under a waiting sink. A system reset cleared the
       write pointer in mid-cycle under the running drop counter.
     - serious
     - The output register is cleared by the system reset only and keeps its
       beat. Each reset enters the other domain through a synchronizer that
       stops that side before its pointer view can change.
     - ``run:resets``
   * - 14
     - With tone 2 off, a position bracketed by tones 1 and 2 divided by the
       frozen sum of another position.
     - serious
     - A pair with an off tone keeps the state and is flagged ``held``.
     - ``run:tone_off``
   * - 15
     - A filter that is never cleared puts 44/64 of the previous trace's far
       end into position 0 of the next trace.
     - serious
     - The filter state is zero at the first sample of every trace.
     - ``run:update_mid`` (a trace after a very different trace against the same trace after reset)
   * - 16
     - A ring reset as the core captures the held configuration gives a mix
       of new and default bits. A toggle request returns to 0 and looks like
       an update.
     - serious
     - Capture into a staging copy, commit three cycles later only if no ring
       reset was seen. Level requests.
     - ``run:resets`` (ring reset during a transfer), ``run:reset_min`` (ring reset at 32 offsets)
   * - 17
     - The plan gave no floorplan, power grid, split of the IR-drop limit or
       partition port budgets, so area, pins and channels could not be
       checked.
     - serious
     - Floorplan and power sections in the specification, the drop limit
       split 1.5% to each level, partition budgets derived in the
       constraints document.
     - floorplan check in CI, ``signoff run --early`` on both levels
   * - 18
     - A mux cell as the static test mux shortens the ``clk_hr`` low phase by
       46 ps to 4.294 ns. NAND stages cancel only at equal loads.
     - serious
     - The test mux is a second NAND-NAND pair. Phases are measured at its
       output with 50% sources.
     - switching simulation (not yet run on a routed netlist)
   * - 19
     - In mode ``lr`` a core reset returns the clock to ``clk_hr``, and a start
       in the first cycle after release was accepted under the defaults while
       the ADC still launched on ``clk_lr``.
     - serious
     - The configuration transfer after a core reset counts as a pending
       update. ADC inputs are ignored entirely while the running source
       differs from the mode.
     - ``run:resets`` (access in the first cycle after each reset)
   * - 20
     - A stream that stops at position 1,000 of 2,048 holds a pending update
       back forever.
     - serious
     - While an update is pending, a trace with no valid beat for 64 cycles
       is cut. The mode change order is specified.
     - ``run:update_mid`` (idle cut)
   * - 21
     - An early start at beat 1,000 leaves positions 0 to 999 without
       ``res_tlast``, so two traces merge into one packet.
     - serious
     - A cut trace that sends results ends with a closing word (``pair`` = 3,
       ``res_tlast`` high).
     - ``run:early``
   * - 22
     - After a ring reset alone the ring reads back defaults while the core
       runs the old configuration, so a read-modify-write changes every field.
     - minor
     - Specified: the host writes the whole configuration after a ring reset.
     - ``run:resets`` (read-back after a ring reset)
   * - 23
     - The status age bound of 12 ``ring_clk`` cycles fails during a core
       reset and a clock switch.
     - minor
     - The bound is stated outside those two cases.
     - none needed (documentation)
   * - 24
     - The capture after a core reset sampled held data outside the
       handshake, so an update at that moment gave a mix of old and new bits.
     - minor
     - The core asks the ring to resend its configuration through the
       handshake.
     - ``run:reset_min`` (core reset at 32 offsets of an update)
   * - 25
     - Saturation of ``skipped_traces``, a start in the cycle of an apply and
       ring commands right after a ring reset were not specified.
     - minor
     - Specified in the interface document.
     - ``run:lengths`` (commands on one ring edge); the start in an apply cycle has no directed test yet
   * - 26
     - The specification did not say which hold uncertainty the ECO stage
       uses at the SRAM clock pins. With the repair's 0.17 ns it would add
       buffers at SRAM inputs that pass sign-off.
     - minor
     - Stated: the stage reads the constraints alone (0.05 ns) and adds only
       its own margin.
     - run R8 (the partition's stage changed no cell)
   * - 27
     - The ECO stage sizes cells and adds buffers, so run after a metal-only
       change it would change the base layers.
     - minor
     - A metal-only change runs the stage with ``ECO_REPAIR`` = 0, which only
       times and reports (integration notes).
     - ``check-case-eco ECO_REPAIR=0`` leaves the layout unchanged; no
       metal-only change has been made
   * - 28
     - Every spare flop of the block was on ``clk_core``, so a change in the
       ring or the result port had no spare flop of its own domain.
     - major
     - Each spare flop takes the clock of most registers in its grid cell,
       and a domain of 50 registers or more that wins none takes the
       nearest group's flop. The report lists the flops by clock net.
     - run R9 (``spare_cells.rpt``)
   * - 29
     - A partition's spare flops sit behind its clock gate, so they cannot
       serve logic that must change while the gate is closed, and a used
       flop with its reset left tied would start unknown.
     - minor
     - Stated as a limit, with the rule that a used flop takes its domain's
       reset and stays off the chains.
     - none (documentation)
   * - 30
     - A spare flop in the north band is balanced as an ordinary sink, so it
       cannot stand in for a port register within the 0.25 ns window.
     - minor
     - Stated as a limit in the specification and the integration notes.
     - none (documentation)
   * - 31
     - One flop per group limits a change to a few register bits near each
       grid point, which the specification overstated.
     - minor
     - The capacity per level is stated.
     - none (documentation)
   * - 32
     - "Every other input is tied low" read literally ties the flop's clock
       pin, which gives an unclocked register.
     - minor
     - Reworded to except ``CLK``.
     - sign-off's constrained check on run R9
   * - 33
     - The integrator needs the block's view for every mode and the
       per-corner SPEF, since a chip-level macro also takes one view per
       corner.
     - minor
     - ``make handoff`` delivers the views written with ``scan_en`` free for
       both levels, and the integration notes say which view serves which
       mode.
     - ``views-check``
   * - 34
     - The specification said that in release 1.0 the setting 15/15 moves
       the estimate by up to two codes an update. With a stored integrator
       of 1000 and no error the estimate moves by 1000, and every negative
       error walks the integrator towards -8192.
     - minor
     - The rationale gives the integrator's walk and the estimate's move.
     - ``run:freeze`` on the released RTL, which fails at the first frozen
       average (record of E1)
   * - 35
     - After a frozen trace has primed a position, its first update after the
       release starts from ``start_est`` with ``first`` = 0, against the
       result word's definition of ``first``.
     - minor
     - ``first`` is defined as "the position had no written state", and the
       freeze rule states the case.
     - ``run:freeze`` (positions 64 to 95 of the longer trace)
   * - 36
     - A frozen update that shortens the trace discards the map above the
       new length, which the freeze rule did not say.
     - minor
     - The freeze rule says which positions it keeps.
     - ``run:overflow_frozen`` (a shortened trace during a freeze)
   * - 37
     - "After the transfer the loop is frozen again" holds only while the
       ring's held configuration has both fields at 15. A ring reset returns
       it to its defaults.
     - note
     - The core-reset case is qualified and says that the map is lost.
     - ``run:freeze`` (core reset while frozen), ``run:overflow_frozen``
       (ring reset during a freeze, then a core reset)
   * - 38
     - A frozen update keeps a stored pair that may no longer bracket the
       estimate after the tones moved, and the first update after the
       release measures with it.
     - note
     - Stated in the freeze rule.
     - ``run:freeze`` (tones and table changed while frozen, then released)
   * - 39
     - The layout change was not described: far spare groups, flops with Q
       only and bits held as complements, and the scan input of the held
       flag's register.
     - note
     - The specification gives the gate plan, the polarities, the choice of
       nets and groups, and that only the functional input moves.
     - ECO 1's sign-off (frozen, equiv, slack, electrical) and scan shift on
       its netlist
   * - 40
     - The first layout script matched a tie cell as well as the register
       ``u_fll_pi/context_25[43]`` and stopped.
     - note
     - Only cells with a clock pin are taken as registers.
     - ECO 1 layout run (record of E1)
   * - 41
     - The RTL patch's comment defended the change at length.
     - note
     - Shortened to the rule and the reason why sampling at stage 25 is safe.
     - none
   * - 42
     - The sign-off bench simulates in two states, and the testbench holds
       every reset low from time zero, so a reset has no falling edge. A
       bank behind a closed clock gate then never runs its reset and starts
       at 0: 11 of the 12 runs failed at the first held-configuration check.
     - serious
     - Each gate of a bank with a reset is also open while that reset is
       asserted (specification section 11.2).
     - sign-off bench, 12 runs, and the mutant and coverage checks on the
       RTL
   * - 43
     - With the staging copy removed and the held copy's reset delayed, a
       ring update command in the first edges of a ring reset found the
       request and acknowledge already cleared and loaded the held copy
       with the chain's defaults, which the core then applied in the cycles
       before it saw the reset. Four traces gave no results where release
       1.1 gave 128.
     - serious
     - The staging copy is kept, with a clock gate, and the held copy
       resets with the ring as in release 1.1 (specification section 11.1).
     - ``run:tone_off_test_mode`` (ring reset one cycle before, on and after
       the apply beat); a ring command during the reset is not run
   * - 44
     - In ``test_mode`` the first form reset the held copy at once, while
       ``scan_clk`` lets the core apply up to 120 ns after the reset pin
       falls, so the apply loaded the defaults.
     - minor
     - Gone with the staging copy kept.
     - ``run:tone_off_test_mode`` (the apply-beat reset in ``test_mode``)
   * - 45
     - A second ring reset within five edges of the first release reset the
       delayed held copy at once.
     - note
     - Gone with the delayed reset.
     - none
   * - 46
     - The delayed reset was the OR of two flops on an asynchronous reset
       net, which a pulse below the minimum length could leave as a runt.
     - note
     - Gone with the delayed reset.
     - none
   * - 47
     - The crossings entries named the FIFO's ``entry`` array, which is now
       a net behind the gated words, and a name that matches nothing fails.
     - minor
     - The entry names ``u_fifo.g_entry*``.
     - sign-off crossings check on release 2.0's layout
   * - 48
     - The spare cells took the clock of the registers on their clock net,
       so the gated banks became domains of their own and spare flops would
       have hung on gated clocks.
     - minor
     - The spare script traces a register's clock through clock gates.
     - release 2.0 layout run (spare report)
   * - 49
     - The constraints' comment said that ``test_mode`` opens the clock
       gates, which holds only for the partitions' gates.
     - note
     - Reworded: ``scan_en`` opens the top's gates.
     - none
   * - 50
     - The band's capacity was derived at a track pitch of 0.42 um, where
       the flow's Metal3 and Metal5 tracks lie at 0.48 um, and counted only
       the partitions' buses. In release 2.0's order of the top's cells,
       cuts at the loop column's edges are crossed by 454 to 681 nets, and
       the band has about 700 horizontal tracks after adjustment.
     - serious
     - The derivation uses 0.48 um and the full cut, and global routing of
       the block judges it (specification section 12.4).
     - global route of runs D5 to D11 (record of D11)
   * - 51
     - Past the stacked loop SRAMs only TopMetal1 and two 22.6 um channels
       run vertically, about 450 tracks for the nets between the band, the
       channels and the south pins.
     - serious
     - The loop column holds two 30 um corridors beside its SRAMs, and the
       partitions stand 52.92 um above the core's edge (specification
       section 12.1).
     - global route of runs D1 to D11 (record of D11)
   * - 52
     - The partition's north passage of 59.42 um carries the 124 port nets
       on about 166 tracks; release 2.0's passage carried up to 165 nets.
     - minor
     - A soft blockage keeps cells out of the passage (specification
       section 12.2).
     - partition global route (run D1) and its sign-off
   * - 53
     - The insertion window's upper bound of 5.1 ns is the close one
       (4.956 ns in release 2.0), not the lower, and the trunk runs 1.8 to
       3.3 mm by where the clock pins land.
     - minor
     - The specification says so (section 12.6); the target stays 4.75 ns.
     - clock report and sign-off's clock check on release 3.0
   * - 54
     - No spare group reached the loop column's lower channel, beside the
       result port; the nearest lay about 500 um away behind two SRAMs.
     - minor
     - The block's spare grid runs rows through both loop channels and the
       band (specification section 12.7).
     - spare report of the release 3.0 layout
   * - 55
     - The static-drop argument took the TopMetal2 straps as vertical; they
       are horizontal, 21 instead of 24 and each about 790 um shorter.
     - note
     - Reworded (specification section 12.5).
     - sign-off's drop check
   * - 56
     - The plan called the read clock pins the earliest ``clk_core`` sinks.
       In the block the earliest is the write clock of the loop's upper
       SRAM, at 4.562 ns in ``hr`` against 4.716 ns at the read pins.
     - minor
     - Reworded: every sink, the SRAM clock pins included, must stay at or
       above 4.3 ns, and the clock report judges the earliest of all
       (specification section 13.2).
     - clock report of the routed block
   * - 57
     - The plan blamed the read clock pin's load for its 0.18 ns lateness
       in run H1. The pin is 3.8 fF, about 0.005 ns on its leaf, and the
       delay is the wire to a pin in the middle of the 685 um edge (38 to
       161 um routed).
     - minor
     - Reworded (section 13.2). The read clock still moves one tree level
       ahead, and the read paths meet setup with that wire.
     - sign-off setup of both levels
   * - 58
     - The read path leaves about 0.32 ns of the period, not 0.2 ns, and in
       the block the loop SRAM and its capture registers part at the clock
       hub, so on-chip variation takes most of the advance there.
     - note
     - Reworded (section 13.2). The block's tree is left as it is, since
       its read path meets setup.
     - sign-off setup of the block
   * - 59
     - The corridors are 30.215 um, not 30.22 um, the logic east of the
       stack is 669.07 um of core, not 672 um, and the loop's second SRAM
       is ``u_state1``.
     - note
     - Corrected (sections 13.1, 13.3 and 13.4).
     - the sizing script's printout
   * - 60
     - No bench builds a large sum at positions 1,024 and up, so a mutant
       that holds bit 28 of the second SRAM's read word at 0 survived the
       partition's mutant check.
     - minor
     - A bench of the option's accumulator builds full-scale sums there,
       counted for the option's mutants.
     - the option's mutant check (record of H1)
   * - 61
     - The ADC pins and both sample clocks lie at 1,233 to 1,374 um of the
       6,304 um north edge, at the east end of the window over ``u_tone0``.
     - note
     - Kept: the window is the one of section 12.4, over ``u_tone0``'s
       column, and the partition's signal pins now lie over its east part.
     - floorplan check
   * - 62
     - The block's typical views of both builds had no arcs on
       ``scan_in[0:15]`` and ``scan_out[0:15]`` and lacked the partitions'
       area (2,319,253 against 8,310,926 um2), since the typical sessions
       read no partition view; a timing session found no path from
       ``scan_in[0]``.
     - serious
     - The typical sessions read the partition's typical view (Makefile,
       view rules), and the views were written again; every corner's view
       now holds the slow view's arcs and area.
     - ``make views-corners``, ``views-corners-fails``
   * - 63
     - The block's TopMetal2 supply straps end 4.80 um inside the west and
       east edges, which the abstract's obstruction covers, so a chip strap
       cannot meet them at the edge; the lowest ``VDD`` strap at y 18.00 is
       not on the 60 um pattern.
     - serious
     - The notes tell the chip to draw the 4.80 um itself or cut the
       obstruction back in its copy of the LEF, and name the extra strap;
       the next layout runs the straps to the die edges (open).
     - integration notes, sections 5.1 and 13
   * - 64
     - With the sign-off runs' parasitics of the slow corner, ``clk_core``
       sinks reach 5.117 ns (512x32, ``lr``) and 5.127 ns (1024x32,
       ``hr``), above the window's 5.1 ns, while the clock report, reading
       the layout's nominal extraction, passed.
     - serious
     - The clock report of ``make signoff`` now reads the sign-off runs'
       parasitics of each corner and fails; the miss is listed as open with
       the next layout's fix.
     - ``make signoff`` (clock report, ``CLOCK_PARASITICS=signoff``)
   * - 65
     - No constraints or view cover the capture cycle, yet the test section
       asks for the budgets of ``shift`` at the ports.
     - minor
     - The hand-off carries ``deneb_bfa_capture.sdc``, and the notes say
       that only the flat runs time the boundary in capture.
     - ``make handoff``, integration notes section 10
   * - 66
     - No keep-out is derived from the edge distances: Metal3 lies 0.195 um
       from the north edge (512x32) and TopMetal1 1.10 um from the south
       edge, under the kit's spacing of 0.21 and 1.64 um.
     - minor
     - The notes give the clearance the chip keeps outside the outline per
       layer.
     - integration notes, section 4
   * - 67
     - The hand-off SDC sources ``/opt/signoff/sdc.tcl`` unconditionally,
       and the notes did not say what ``at_mean_arrival`` returns.
     - minor
     - The notes state the path and the procedure's return value.
     - integration notes, section 2
   * - 68
     - *Deneb-BFA Interface* put every scan port on ``scan_clk``, while
       chain 22 shifts on ``clk_sys`` and chains 23 to 25 on ``ring_clk``.
     - minor
     - The interface gives each chain's clock.
     - *Deneb-BFA Interface*, section 1
   * - 69
     - The notes' power allowance covered only the 1024x32 loop SRAMs; the
       partitions' SRAMs and the 512x32 build's are also priced under their
       access energies.
     - minor
     - Both builds' allowances are given from the record of H1, section 6.
     - integration notes, section 5.3
   * - 70
     - The capture section's ``scan_en`` window named no clock edge and did
       not state that the shift clocks are aligned.
     - minor
     - The notes state the common rising edge and that the skew between the
       shift clocks was not analysed.
     - integration notes, section 10
   * - 71
     - The SPEF files were called one extraction per corner, but they hold
       one extraction with the capacitance scaled.
     - note
     - The notes say so.
     - integration notes, section 2
   * - 72
     - The fast corner reads the SRAMs' -55 C view against the cells' -40
       C.
     - note
     - The notes say so.
     - integration notes, section 2
   * - 73
     - The views carry setup checks on the asynchronous reset pins, and the
       notes did not say whether the chip must meet them.
     - note
     - The notes state the 8.0 ns bound behind them.
     - integration notes, section 6.3
   * - 74
     - Some figures named no run or another run than the verification
       document.
     - note
     - Each figure names its run (N36, N37, N40, N45, J1).
     - integration notes
   * - 75
     - The README and the record held unfilled placeholders while saying F9
       had passed.
     - minor
     - Filled from the runs before release.
     - README, record of J1

3 Suspected, not shown
======================

These points were raised without a worked failing case and are followed in
the implementation: the far corner of ``u_tone3`` may exceed 5.1 ns of
insertion with default clock wires; SRAM input hold at the slow corner is
about 1 ns; a glitch-free mux cannot leave a stopped source, so both sources
must run during a switch; ``res_tready`` has no budget in the statement of
work, so its budget mirrors the result outputs.

The fourth round raised these without a worked case. Hold across a
partition's boundary at the fast corner rests on the views without driving
cells, and flat timing times those register paths in every mode and corner.
The ECO stage's estimates of its own wires may read hold better than the
extraction, which it answers with further rounds on the extracted layout.
SRAM input hold at the slow corner and the clock insertion with the slow
corner's capacitance scale are timed by sign-off and the clock report. The
number of groups follows the grid and the registers' places, and no check
holds it to a count. The spare flops carry no dont_touch, so a later
netlist clean-up could remove them, and their inputs have no diodes for the
long nets of a change. Spare cells are not logic of the RTL, whose cells
all serve the function. They are added in the layout for metal-only
changes.

The eighth round raised these without a worked case. The block's power
could pass 134.0 mW if the SRAMs' access energy is counted in full, since
a 1024x32 read costs 34% and a write 39% more than a 512x32's, which the
option's sign-off power and the SRAM power derivation of specification
section 13 answer. The latest ``clk_core`` sink in ``lr`` was 0.107 ns
under 5.1 ns on nominal wires, which sign-off's clock check and the clock
report judge with the slow corner's capacitance. The global router rated
the region over the loop's upper SRAM at 115% of what detailed routing
can fill, and detailed routing closed there without a violation. The
block's read clock nets have no room for a further load.

The ninth round raised these without a worked case. The chip's router may
not reach the Metal2 and Metal4 pins, which the whole-layer obstruction
covers. The GDS's via cells may clash with the chip's own cell names at
the merge. A wide chip Metal5 bus may need more than 0.21 um from the
913 um Metal5 wire that lies 0.38 um inside the south edge. The capture
cycle's hold equals flat timing's hold in shift at every corner of both
builds, which its own outputs were not compared with.
