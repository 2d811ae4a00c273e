.. ============================================================================
.. interface.rst
.. Deneb-BFA ports, register ring and result word
.. ============================================================================

===================
Deneb-BFA Interface
===================

This document gives what is seen at the ports of ``deneb_bfa`` and
``tone_chan`` and in the register ring, fully enough to verify the block
from its pins. The functions behind the ports are given in *Deneb-BFA
Specification*.

1 Block ports
=============

The block's ports are listed below. Inputs are sampled and outputs change on
the rising edge of the clock named.

=================  =====  =====  ==============  ===========================================
Port               Dir    Width  Clock           Function
=================  =====  =====  ==============  ===========================================
``clk_hr``         in     1                      high-resolution sample clock, 115.2 MHz
``clk_lr``         in     1                      long-range sample clock, 62.5 MHz
``clk_sys``        in     1                      result port clock, 125 MHz
``ring_clk``       in     1                      register ring clock, 25 MHz
``scan_clk``       in     1                      scan shift clock, 25 MHz
``core_rst_n``     in     1      async           core reset, active low
``sys_rst_n``      in     1      async           result port reset, active low
``ring_rst_n``     in     1      async           register ring reset, active low
``adc_valid``      in     1      ``clk_core``    a position is on ``adc_data``
``adc_start``      in     1      ``clk_core``    the position is the first of a trace
``adc_data``       in     48     ``clk_core``    four samples, sample *k* in bits 12k+11:12k
``res_tdata``      out    32     ``clk_sys``     result word (section 4)
``res_tvalid``     out    1      ``clk_sys``     AXI4-Stream valid
``res_tlast``      out    1      ``clk_sys``     last position of a trace
``res_tready``     in     1      ``clk_sys``     AXI4-Stream ready
``ring_si``        in     1      ``ring_clk``    ring serial input
``ring_shift``     in     1      ``ring_clk``    shift the ring by one bit
``ring_update``    in     1      ``ring_clk``    send the ring's configuration to the core
``ring_capture``   in     1      ``ring_clk``    load configuration and status into the ring
``ring_so``        out    1      ``ring_clk``    ring serial output
``test_mode``      in     1      static          test mode: scan clock, reset bypass, gates open
``scan_en``        in     1      static          scan shift enable
``scan_in``        in     26     chain's clock   scan chain inputs
``scan_out``       out    26     chain's clock   scan chain outputs
=================  =====  =====  ==============  ===========================================

Each scan chain shifts on the clock of its flops: chains 0 to 21 on
``scan_clk``, chain 22 on ``clk_sys`` and chains 23 to 25 on ``ring_clk``
(*Deneb-BFA Integration Notes*, section 10).

``clk_core`` is the clock mux's output (``clk_hr`` in mode ``hr``,
``clk_lr`` in mode ``lr``). The ADC launches its data on the same source.

1.1 Port timing
---------------

The budgets count from the mean clock arrival at the block's registers,
because the neighbors match this block's insertion delay.

=============================  =========  ================  ============
Ports                          Clock      Input delay (ns)  Output (ns)
=============================  =========  ================  ============
``adc_*``, mode ``hr``         clk_core   0.5 to 3.9
``adc_*``, mode ``lr``         clk_core   0.5 to 7.2
``res_tdata/tvalid/tlast``     clk_sys                      4.0
``res_tready``                 clk_sys    0.0 to 4.0
``ring_si/shift/update/cap.``  ring_clk   0.0 to 16.0
``ring_so``                    ring_clk                     16.0
=============================  =========  ================  ============

The budget of ``res_tready`` is the design's own. It is the mirror of the
result outputs.

1.2 Pin placement
-----------------

The samples and both sample clocks enter the north edge near the west end.
The result port, the ring, the resets, ``clk_sys``, ``ring_clk``,
``scan_clk`` and the test pins leave on the south edge. The short edges carry
no pins.

2 AXI4-Stream result port
=========================

``res_tvalid``, ``res_tdata`` and ``res_tlast`` follow AXI4-Stream. A beat is
transferred in a ``clk_sys`` cycle in which ``res_tvalid`` and
``res_tready`` are both high. Once ``res_tvalid`` is high, the beat does not
change and ``res_tvalid`` stays high until the transfer, even through a core
reset. Only ``sys_rst_n`` withdraws a beat. A result that finds the FIFO
empty and ``res_tvalid`` low is offered at most 5 ``clk_sys`` cycles after
its FIFO write. One packet is the results of one trace, in position order,
with ``res_tlast`` on position *L* - 1, or on the closing word of a trace
that was cut.
``res_tready`` may stay low for any time. The FIFO then fills and later
results are dropped (*Deneb-BFA Specification*, section 3.7).

3 Register ring
===============

3.1 Operation
-------------

The ring is a shift register of 789 bits, R[788:0], in the ``ring_clk``
domain. Bit 0 is shifted out first, so a host writes the chain by shifting
bit 0 first and reads it in the same order. On a rising edge of
``ring_clk`` outside ring reset, the ring does one command, chosen by this
priority.

=================  ==============================================================
Command            Action
=================  ==============================================================
``ring_capture``   R[720:0] takes the held configuration, R[788:721] the status
``ring_shift``     R takes {``ring_si``, R[788:1]}
``ring_update``    if no transfer is busy, the held configuration takes R[720:0]
                   and a transfer to the core starts; else ``update_lost`` is set
=================  ==============================================================

A command that loses the priority does nothing. ``ring_so`` is R[0] and
changes only after a capture or a shift. An update is busy from its start
until the core has applied it, or a core reset has ended it, and both
handshake lines are low again. It is pending in the core at most 8
``clk_core`` cycles after the ``ring_clk`` edge that takes it. The core
applies it between traces (*Deneb-BFA Specification*, section 2.4), so a
host polls ``update_busy`` before the next update. ``update_busy`` falls at
most 8 ``ring_clk`` cycles after the apply if no update is lost meanwhile,
because a lost update holds the request for that cycle. A successful update
clears ``update_lost``.

A core reset ends a transfer whose acknowledge has reached the ring. A
transfer not yet acknowledged stays busy through the reset and is taken
after release. If no transfer is busy at release, the ring starts the
resend of its held configuration that follows a core reset (*Deneb-BFA
Specification*, section 2.4) at most 5 ``ring_clk`` cycles after
``core_rst_n`` rises. An update written while the core is in reset and no
transfer is busy is held and sent after release in place of that resend.
An update that arrives while a transfer or the resend is busy is lost and
sets ``update_lost``.

A ring reset returns R[720:0] and the held configuration to their defaults
and clears R[788:721]. The status bits then read 0 until the first status
transfer after the reset. After a ring reset alone the ring reads back its
defaults while the core keeps its configuration, so a host must write the
whole configuration before its next update rather than modify what it reads.

The status reaches the ring through a continuous handshake, so a capture
reads status that is at most 12 ``ring_clk`` cycles old, except during a core
reset and a clock switch, when the ring keeps the last status it received.

3.2 Register map
----------------

The configuration fields are listed by their bit range in R. The table gives
each field's reset value, which is also the core's working value after a
core reset until its first capture.

=================  ===============  =====  ===========  ======================================================
Field              Bits             Width  Reset        Function
=================  ===============  =====  ===========  ======================================================
``tone_on``        3:0              4      0x0          bit *t*: tone *t* (partition ``u_tone``\ *t*) is on
``mode_lr``        4                1      0            1: long-range mode, ``clk_core`` from ``clk_lr``
``loop_en``        5                1      0            1: the loop updates and results are sent
``kp_shift``       9:6              4      2            proportional shift; 15 with ``ki_shift`` = 15 freezes the loop
``ki_shift``       13:10            4      6            integral shift; 15 with ``kp_shift`` = 15 freezes the loop
``trace_len_m1``   24:14            11     2047         *L* - 1; values below 31 act as 31
``avg_m1``         32:25            8      0            *N* - 1, traces per average
``start_est``      48:33            16     0x8000       start estimate of the loop
``tone_freq0``     72:49            24     0x000000     frequency word of tone 0
``tone_freq1``     96:73            24     0x000000     frequency word of tone 1
``tone_freq2``     120:97           24     0x000000     frequency word of tone 2
``tone_freq3``     144:121          24     0x000000     frequency word of tone 3
``tone_pos0``      160:145          16     0x2000       tone 0 on the shift scale
``tone_pos1``      176:161          16     0x6000       tone 1 on the shift scale
``tone_pos2``      192:177          16     0xA000       tone 2 on the shift scale
``tone_pos3``      208:193          16     0xE000       tone 3 on the shift scale
``pwl_base[k]``    224+32k:209+32k  16     k x 0x400    table base of segment *k* (0 to 15), unsigned
``pwl_slope[k]``   240+32k:225+32k  16     0x0400       table slope of segment *k*, signed
=================  ===============  =====  ===========  ======================================================

The status fields are read only. An update ignores them.

=====================  =========  =====  ==========================================================================
Field                  Bits       Width  Function
=====================  =========  =====  ==========================================================================
``early_starts``       736:721    16     early trace starts, saturating
``skipped_traces``     752:737    16     starts not accepted for a pending update, saturating
``fifo_drops``         768:753    16     results dropped at a full FIFO or during a FIFO reset, saturating
``averages``           784:769    16     completed averages, modulo 2^16
``src_lr``             785        1      the running source is ``clk_lr``
``switching``          786        1      the clock select differs from the running source
``update_busy``        787        1      a transfer to the core is in progress (ring domain, live)
``update_lost``        788        1      an update came while a transfer was busy (ring domain)
=====================  =========  =====  ==========================================================================

The counters and the core flags are cleared by a core reset, the ring flags
by a ring reset.

4 Result word
=============

Each result word carries the position, so that a sink can place every
estimate that it receives.

=========  ============  ==================================================================================
Bits       Field         Meaning
=========  ============  ==================================================================================
15:0       ``est``       new estimate (the kept one if ``held``)
26:16      ``pos``       position in the trace
28:27      ``pair``      pair select used by this update
29         ``held``      the state was kept: a tone of the pair is off, both sums are 0, or frozen
30         ``first``     the position had no written state, so the update started from ``start_est``
31         ``dropped``   one or more results were dropped since the previous written result or core reset
=========  ============  ==================================================================================

A word with ``pair`` = 3 is the closing word of a cut trace and carries no
estimate (*Deneb-BFA Specification*, section 3.7).

5 Partition ports
=================

``tone_chan`` is a hardened partition. All its inputs and outputs are on
``clk_core``, its clock port. Its ``smp_`` and ``seq_`` inputs come from
the distribution registers of the top, and ``amp_`` goes to the loop's return
register.

====================  =====  =====  ===================================================
Port                  Dir    Width  Function
====================  =====  =====  ===================================================
``clk_core``          in     1      partition clock, gated inside
``core_rst_n``        in     1      core reset, already synchronized by the top
``test_mode``         in     1      opens the clock gate
``scan_en``           in     1      scan shift enable
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
``smp_valid``         in     1      a position of an accepted trace is on ``smp_data``
``smp_data``          in     48     four samples, as ``adc_data``
``seq_run``           in     1      the trace window: high from position 0 to *L* - 1
``seq_first``         in     1      the position is position 0 of a trace
``seq_first_trace``   in     1      the trace is the first of an average
``seq_last_trace``    in     1      the trace is the last of an average
``seq_pos``           in     11     the position
``cfg_tone_on``       in     1      the tone is on
``cfg_tone_freq``     in     24     the tone's frequency word
``amp_valid``         out    1      a last-trace sum is on ``amp_data``
``amp_data``          out    32     the position's new sum
====================  =====  =====  ===================================================

A position with ``smp_valid`` high in cycle *t* at the ports gives
``amp_valid`` and its sum in cycle *t* + 10 if ``seq_last_trace`` was set.
``seq_*`` inputs count only with ``smp_valid``, except ``seq_run``, which
drives the clock gate. The ``cfg_`` inputs change only between traces with the
pipeline empty. ``amp_`` keeps its last value while the clock is gated.
``amp_data`` is 0 after a core reset and changes only in a cycle in which
``amp_valid`` is high.

6 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource.

=====================================  ================================================================
Case                                   Outcome
=====================================  ================================================================
SRAM read and write of one address     never in one cycle: a read leads its write by fewer than 32
                                       cycles and a trace is at least 32 positions; an early start is
                                       refused
ring capture, shift, update together   capture, then shift, then update; only the first is done
ring update while a transfer is busy   not done; ``update_lost`` is set
start while an update is pending       trace skipped and counted; the update is applied once drained
start during a clock switch            ignored and not counted (ADC inputs gated off)
FIFO full                              result dropped and counted; last position keeps one entry
core reset while a beat is offered     the beat stays until accepted
ring reset during a transfer           transfer ends; a captured, unapplied update is discarded
ring reset at an apply                 the update is applied and starts a new average, or is
                                       discarded and the average goes on
start in the cycle of an apply         trace skipped and counted
core reset during a transfer           one whose acknowledge has reached the ring ends, and the ring
                                       resends its held configuration after release; one not yet
                                       acknowledged stays busy and is taken after release
ring command after a ring reset        acted on from one sampled at the third rising edge of
                                       ``ring_clk`` after ``ring_rst_n`` rises; earlier ones are
                                       ignored
ADC beat after a core reset            acted on from one sampled at the fourth rising edge of
                                       ``clk_core`` after ``core_rst_n`` rises; earlier ones are
                                       ignored
=====================================  ================================================================
