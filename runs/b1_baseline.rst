.. ============================================================================
.. b1_baseline.rst
.. Cells and power of release 1.1 by unit, step and clock
.. ============================================================================

====================================
B1: baseline of release 1.1
====================================

1 Run
=====

Run B1 measured the layouts of release 1.1 before any change that gives
back area or power of the top. It read the build of the clean run F5 of
commit ``8c2b9ca`` and changed nothing in it. ``scripts/area_power.py``
made every table below, from that build and from the sign-off runs of the
block with ECO 1 and of the partition::

   make area-power AREA_BUILD=<build of F5> AREA_RUN=<build of F5>/signoff/deneb_bfa_eco1

The script read the top's synthesis netlist and its list of sources, the
stage databases from ``1_synth`` to ``6_final``, and from the sign-off runs
the layout's database and netlist, the power table of every instance at the
workload, the SDC of mode ``hr`` that the power check wrote, the typical
extraction and the figures of each run. The stage databases are read by
the flow's place-and-route tool (``PNR_EXE``), since OpenROAD does not read
them, and the sign-off database by OpenROAD, which took 1.1 GB. A run takes
35 s.

Cells are attributed by name where they have one. Synthesis names every
register after its unit and register (``u_ring/cfg_stage[5]$_DFFE_PP_``) and
every instantiated cell after its path (``u_clkmux/u_nand_hr/u_cell``,
``u_fll_state/u_state0/u_mem``), and numbers every other cell
(``_16431_``). A numbered cell belongs to the deepest unit that holds every
register, SRAM or partition it loads through other numbered cells, or else
every one it reads. Cells that still meet several units are listed as
unattributed. The same rule on the final netlist gives each cell of the
layout its unit and, with the clock of each register, its clock domain.

2 Cells by unit at synthesis
============================

The top's synthesis holds 21,542 cells, 5,764 of them registers, and
421,582 um2 of standard cells. The table gives them by unit of the RTL, with
the ring split into its banks. Logic counts the cells attributed by load and
by source together, and areas are those of the Liberty.

=======================  =========  =========  ======  ==========
Unit                     Registers  Logic      Cells   Area (um2)
=======================  =========  =========  ======  ==========
u_ring/chain             789        2,604      3,393   61,711
u_ring/cfg_held          721        1,606      2,327   48,879
u_ring/cfg_stage         705        1,632      2,337   48,199
u_ring/cfg_work          705        1,671      2,376   48,362
u_ring/status_copy       66         158        224     4,601
u_ring/status_hold       66         157        223     4,555
u_ring, control          24         221        245     2,627
u_fll_div                238        2,029      2,267   30,302
u_fifo                   584        1,474      2,058   40,821
u_fll_pwl                94         1,504      1,598   19,199
u_fll_pi                 671        736        1,407   39,757
u_fll_pair               240        430        670     15,663
u_axis                   34         581        615     7,313
u_seq                    253        334        587     15,880
u_fll_norm               80         438        518     7,824
u_adc_in                 306        1          307     14,998
u_fll_state              172        123        295     9,467
u_clkmux and resets      16         12         28      911
4 SRAMs, 4 partitions    .          .          8       .
unattributed             .          59         59      513
=======================  =========  =========  ======  ==========

The ring's control row takes its FSM and synchronizers and the 184 cells
shared by several banks, such as the select lines of the chain's and the
held copy's muxes. The 59 unattributed cells are the sequencer's outputs
built from ``cfg_work`` (trace end and position, 42 cells), the pop between
``u_axis`` and ``u_fifo`` (5), the inverter of ``test_mode``, one tie cell,
and the 10 buffers of ``scan_out[25:16]``, which the RTL ties to 0 until the
top's chains are stitched.

The table gives each bank of the ring with the cells that load it. The
kit's flops have no enable, so every bit of a loaded copy has its own mux
(``a22oi_1`` and ``inv_1``) and the enable a tree of ``buf_2``. The chain's
mux chooses among capture, shift and hold.

============  ========  =========  ==========  ============  ==========
Bank          RTL bits  Registers  Load cells  Per register  Area (um2)
============  ========  =========  ==========  ============  ==========
chain         789       789        2,604       3.30          61,711
cfg_held      721       721        1,606       2.23          48,879
cfg_stage     721       705        1,632       2.31          48,199
cfg_work      721       705        1,569       2.23          48,362
status_copy   66        66         158         2.39          4,601
status_hold   66        66         157         2.38          4,555
Banks         3,084     3,052      7,726       2.53          216,308
============  ========  =========  ==========  ============  ==========

Synthesis dropped the 16 bits of ``tone_pos3`` from the staging and working
copies, which nothing reads. ``cfg_work`` also has 102 buffers behind its
outputs. The banks and their loads take 10,880 cells, half the top's
synthesis, and 51% of its standard-cell area.

3 Cells that each step adds
===========================

Each stage database was compared with the one before by instance name and
master, and the new cells were classed by the names that OpenROAD and the
flow's scripts give them: ``rebuffer``, ``fanout``, ``load_slew``,
``max_cap``, ``hold``, ``input``, ``output``, ``clkbuf_``, and the
project's ``port_buffer``, ``scan_out_buffer_``, ``spare_``,
``clock_root_buffer``, ``clock_trunk_buffer_``, ``clock_delay_cell``,
``port_diode_``, ``partition_diode_`` and ``gate_diode_``. Tie cells are
known by their master. The table condenses the script's table by stage.
Stages 2_2 to 3_2, 3_5 and 5_2 add and remove no cell.

=============  ===================================  =======  =======  ======
Stage          Cells added                          Added    Removed  After
=============  ===================================  =======  =======  ======
2_1 floorplan  tie cells, timing repair buffers     4,756    416      25,874
3_3 placement  timing-driven buffers 4,400, spares  4,735    1,644    28,965
               200, port buffers 135
3_4 repair     design repair buffers                422      2,636    26,751
4_1 CTS        tree 1,909, trunk and delay 9, hold  2,482    454      28,779
               229, timing repair 332
5_1 routing    diodes 623, hold 225, design repair  1,240    35       29,984
               223, timing repair 166, ports 3
6_1 ECO        hold cells                           3        0        29,987
=============  ===================================  =======  =======  ======

The logs give the reasons. The floorplan stage tied every constant pin with
a cell of its own, 770 low and 3,450 high, most of them the reset pins of
registers that the RTL leaves without reset (the staging copy, the FIFO's
entries, the loop's pipeline) and the SRAMs' unused pins. It swapped 5,758
flops for scan flops, and its timing repair removed 414 of synthesis's
buffers and added 536. Placement removed 1,334 buffers before it began. Its
last timing-driven iteration was not a virtual one, so the 4,400 buffers of
its design repair (7.07% of area, 6.06% at the end) stayed in the layout.
Placement repair took out 2,636 tie cells whose loads a neighbour's tie
serves and buffered 405 nets. The tree builder put 1,414 buffers on
``clk_core`` for 4,135 sinks, 1,158 of them leaves driving mostly 3 or 4
sinks where the leaf size is 7, and 473 on ``ring_clk`` for 1,588 sinks.
Hold repair after the tree found 118 endpoints, the worst at SRAM address
pins, where the flow adds 0.17 ns of hold, and added 212 cells. After
global routing it added 146 cells for 14 endpoints, and the shift-mode
repair 79 cells for 2 endpoints (``u_tone2/scan_in[3]`` and the scan input
of ``u_ring/cfg_work[593]``). The ECO stage found 3 endpoints under its
hold margin of 0.06 ns and added 3 cells.

The README's 29,987 cells are every instance of ``6_final.odb`` but the
946,856 fill cells and the 8 macros, which is the count sign-off gives as
placed cells. The design has no tap cells. The table gives their classes.

===========================  ======  ==========
Class                        Cells   Area (um2)
===========================  ======  ==========
synthesis logic              14,006  124,830
synthesis registers (scan)   5,764   367,899
timing repair buffers        4,716   34,822
clock tree buffers           1,909   21,426
tie cells                    1,575   11,431
design repair buffers        591     6,053
diodes                       623     3,391
hold cells                   457     4,523
spare cells                  200     2,812
port buffers                 135     1,118
trunk, delay cells, copies   11      310
Placed cells                 29,987  578,615
===========================  ======  ==========

By unit of the final netlist, the ring holds 12,663 of these cells and
2,017 of the 4,716 timing repair buffers. A trace of these buffers back to
their first gate, made by hand in this run and not by the script, found
1,979 of them behind a logic gate or a port and 38 behind a flop, with 5.8
loads a buffer on average. They are the fanout trees of the banks' load
enables and of ``ring_shift``, ``ring_capture`` and ``ring_update``. The
loop's state unit holds 1,046 tie cells and 335 hold cells, at the SRAM
pins, and the staging copy 151 tie cells on its reset pins.

4 Power
=======

Sign-off's block total is the sum of the block run's table, in which the
partitions carry 0 W, and the partition run's total for each partition. The
table reproduces it to the microwatt.

===============================  ========  =========  =======  =======
Part (mW)                        Internal  Switching  Leakage  Total
===============================  ========  =========  =======  =======
Top's own cells                  28.677    8.104      0.008    36.789
4 partitions (partition run)     75.003    26.122     0.017    101.142
Block                            103.680   34.227     0.025    137.931
===============================  ========  =========  =======  =======

The clock of each register is the one that OpenROAD gives at its clock pin,
with the sign-off database and the SDC of mode ``hr``. Clock network is
every other cell with a clock on a pin: the mux's gates, the trunk and
delay cells, and the tree. Each leaf of a tree is shared among the units of
the registers it clocks. The flops' clock-pin power was separated in the
same session: the clocks ran at their periods, ``clk_core`` at the mux's
output at its own, every data input was held still, and the internal power
of each register was read. It gives 21.10 mW of the top registers' 22.17 mW
of internal power at the workload. That is an estimate, because the flops'
clock-pin tables depend on the state of their data pins, which the session
takes at even odds. For registers that hardly change, such as the FIFO's
entries, it comes out above their sign-off figure.

The table gives the top's own power by unit. Registers are sign-off's
figures, and the clock-pin estimate is a part of them.

=============================  =========  ==========  ==========  =============  ======
Unit (mW)                      Registers  Clock pins  Data logic  Clock network  Total
=============================  =========  ==========  ==========  =============  ======
u_ring/cfg_stage               3.460      3.393       0.001       1.009          4.470
u_ring/cfg_work                3.457      3.354       0.002       0.965          4.423
u_ring/status_hold             0.325      0.310       0.011       0.089          0.424
u_ring/chain                   0.902      0.784       0.027       0.243          1.172
u_ring/cfg_held                0.786      0.717       0.001       0.225          1.011
u_ring/status_copy             0.071      0.068       0.007       0.019          0.097
u_ring, control                0.088      0.076       0.003       0.029          0.120
u_fll_pi                       3.480      3.065       0.103       0.858          4.441
u_fifo                         2.530      2.837       0.088       0.796          3.414
u_adc_in                       1.778      1.271       0.564       0.419          2.760
u_fll_state (SRAMs 1.264)      0.877      0.838       1.523       0.298          2.699
u_fll_div                      1.344      1.022       0.518       0.332          2.195
u_fll_pair                     1.322      1.161       0.353       0.366          2.041
u_seq                          1.219      1.183       0.004       0.328          1.552
u_fll_pwl                      0.490      0.406       0.158       0.127          0.775
u_fll_norm                     0.424      0.378       0.059       0.103          0.586
u_axis                         0.179      0.174       0.075       0.074          0.328
u_clkmux and resets            0.076      0.063       0.000       0.029          0.105
partition inputs and clocks    .          .           0.263       0.104          0.367
spares and diodes              .          .           0.144       0.044          0.187
clock mux gates                .          .           .           0.007          0.007
clock tree above the leaves    .          .           .           3.593          3.593
unattributed                   .          .           0.020       .              0.020
Top's own cells                22.808     21.099      3.924       10.057         36.789
=============================  =========  ==========  ==========  =============  ======

The partition row holds the top's buffers that load a single partition and
the leaves that clock the partitions. The 478 unattributed cells of the
final netlist take 0.020 mW, most of it in the sequencer's outputs of
section 2. The table gives the same power by clock domain. A data cell
takes the clock of the registers it loads, or else of those it reads, and
the cells between two domains take less than 0.001 mW. ``scan_clk`` has no
clock in mode ``hr`` and no activity in the workload, and ``test_mode``
holds its gate of the mux shut.

==========  =============  =========  ==========  ==========  =====  ======
Domain      Clock network  Registers  Clock pins  Data logic  SRAMs  Total
==========  =============  =========  ==========  ==========  =====  ======
clk_core    8.968          20.669     19.171      2.527       1.264  33.429
ring_clk    0.820          1.771      1.578       0.041       .      2.632
clk_sys     0.233          0.335      0.323       0.092       .      0.660
clk_hr      0.025          0.022      0.017       .           .      0.047
clk_lr      0.011          0.010      0.010       .           .      0.021
==========  =============  =========  ==========  ==========  =====  ======

Data logic here holds the spare cells of each domain. The mux's inputs
carry 0.068 mW, with the synchronizers and enable flops of each source.

The partitions take 101.142 mW, 73% of the block. By kind of cell a
partition's run gives registers 10.944 mW, SRAMs 4.992 mW, clock tree
2.997 mW, its clock gate 0.006 mW and other cells 6.346 mW.

5 What the figures point to
===========================

The configuration banks take 31.5% of the top's own power (11.60 mW), and
the ring holds 42% of the top's placed cells. The staging and working
copies and the core's status copy run on ``clk_core`` at 115.2 MHz and load
only at a ring update, yet take 9.32 mW, of which 7.06 mW at their flops'
clock pins and 2.06 mW in their leaves of the tree. Their load-enable muxes
are 3,358 cells at synthesis. A bank clocked through the kit's integrated
clock gate, as the partition's clock control already does, would hold its
value without the per-bit mux and would clock its flops only when it
loads. That keeps the function and points at up to about 3,400 synthesis
cells and most of 9 mW on ``clk_core``. On ``ring_clk`` (25 MHz) the held
copy and the ring's status copy are the same case (1.11 mW, 1,764 load
cells). The chain shifts in most ring cycles of the workload
(``ring_shift`` is high 61% of the time in the run's activity), so a gate
would gain less there. Whether the staging copy can go at all is a
question of the ring's update protocol, which this run does not settle.

The 29,987 placed cells keep 19,770 of synthesis's 21,534 standard cells,
and the flow adds the other 10,217. The largest share are the 4,400 buffers
that timing-driven placement keeps, and 2,017 of the final timing repair
buffers drive the ring's wide enables and selects, which gated banks would
no longer load. The clock trees take 10.06 mW, 27% of the top's own power,
with ``clk_core`` leaves of 3 or 4 sinks where 7 are asked for. Hold repair
at the SRAM pins takes 335 cells, and two shift-mode endpoints 79.

6 Checks and limits
===================

The script stops with a message and exit status 1 on a missing file, a
line it cannot parse, a tool that fails, or a total that does not add up:
the block total against sign-off's figure, the cells by unit against the
netlists, the placed cells against sign-off's count, and the power by unit
and by clock against the top's total. ``make area-power-fails`` runs it on
a copy of the sign-off run whose power table is cut in the middle of a
line, and passes only if it stops on that line. It ended::

   area_power: error: .../fails/run/power/instances.tsv:433872: line not understood: FILLER_326_2058    sg13g2_fill_2    0.
   area-power-fails: the cut power table stopped the script, as expected

With 200 rows of cells taken out of the table it ended with
``block 137.9108 mW against sign-off's 137.9311 mW``, on a build folder
that does not exist with ``missing file``, and with OpenROAD given the
stage databases it stopped on the tool's error.

The same script on the sign-off run of release 1.0's block gives 137.930 mW
and the same tables within 0.001 mW, since ECO 1 used spare cells alone.

These were not measured. The clock-pin power is an estimate at even odds
of each data pin's state, as section 4 says, and sign-off's per-instance
figures were taken as they are. The partitions were not split by unit,
only by kind of cell from names and masters. Cells in a repeated stage step
(such as the mode ``hr`` and shift-mode hold repairs of one stage) share
their names, so the split between them comes from the logs. The sub-units
of a unit (the loop's pipeline stages) were not split. No layout, synthesis
or sign-off was run.
