# ============================================================================
# config.mk
# Flow configuration of the Deneb-BFA block
# ============================================================================

export DESIGN_NAME     = deneb_bfa
export DESIGN_NICKNAME = deneb_bfa

include $(FLOW_ROOT)/common/settings.mk

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One view per corner serves every mode. It was written with scan_en free,
# so it holds the scan ports' arcs as well as the functional ones.
PARTITION_DIR = $(BUILD_ROOT)/tone_chan/abstract
export ADDITIONAL_LEFS      += $(PARTITION_DIR)/tone_chan.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_DIR)/tone_chan_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_DIR)/tone_chan_fast.lib
export ADDITIONAL_GDS       += $(BUILD_ROOT)/tone_chan/final/tone_chan.gds

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# Fitted to sign-off's extraction of the block of run R12 as the partition's
# values are (settings.mk). Its long runs on Metal3 and Metal5 lie in dense
# buses, and its wide nets detour round the partitions and SRAMs, so signal
# wires read more capacitance than in the partition. With these values the
# placement estimate of the routed block read its worst setup 0.02 ns above
# the extraction, and the 294 endpoints within 2 ns of failing 0.03 ns above
# it on average (run R13).
export LAYER_RC       = Metal2 0.44 0.128  Metal3 0.44 0.170  Metal4 0.44 0.106 \
                        Metal5 0.44 0.100  TopMetal1 0.011 0.095
export WIRE_RC_SIGNAL = 0.44 0.155

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four partition columns as wide as the partition's die, a loop column
# one SRAM and two 30 um corridors wide and 20 um channels make 6,607.68 um
# with the margins at the east and west ends. The height is the
# partitions' 1,069.74 um, a band over them and the strips below them, in
# 343 rows, so that the strip is 5.04 times as wide as it is high
# (specification, section 12.1).
export DIE_AREA            = 0 0 6607.68 1311.66
export CORE_AREA           = 4.80 7.56 6602.88 1304.10
export COLUMN_ORIGIN       = 20.16 60.48
export COLUMN_CHANNEL      = 20.0
export LOOP_COLUMN_WIDTH   = 745.92

# Loop column stack (floorplan.tcl): the top SRAM sits one row below the
# partitions' top edge, and SRAMs that meet back to back keep their two
# side keep-outs apart.
export LOOP_SRAM_INSET     = 3.78
export LOOP_SRAM_GAP       = 5.04
export LOOP_CHANNEL_MIN    = 60.0
export PIN_COLUMN_MARGIN   = 5.0
export BAND_ROUTING_HEIGHT = 15.12
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/deneb_bfa/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/deneb_bfa/pins.tcl
export PDN_TCL             = $(FLOW_ROOT)/deneb_bfa/pdn.tcl
export MACRO_HALO_PINS     = 6.0
export MACRO_HALO_SIDES    = 2.0
# Standard cells' n-well reaches 0.24 um past their outline. Beside the
# eastern SRAMs, whose west edge (x = 3739.79 um) is off the 0.48 um site
# grid, a 2 um keep-out left cells 2.03 um off and 1.79 um of p-well
# between n-wells, where rule NW.b1 wants 1.8 (block run R2, 60 markers).
# One more site clears it.
export SRAM_HALO_SIDES     = 2.5
# Channels between a partition and a loop SRAM up to this width get a soft
# placement blockage (floorplan.tcl).
export CHANNEL_MAX_WIDTH   = 40
export MACRO_PLACE_HALO    = 2.0 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Bits 15:0 of the scan ports belong to the partitions.
export SCAN_ENABLE          = scan_en
export SCAN_PORTS           = scan_in[16]:scan_out[16] scan_in[17]:scan_out[17] \
                              scan_in[18]:scan_out[18] scan_in[19]:scan_out[19] \
                              scan_in[20]:scan_out[20] scan_in[21]:scan_out[21] \
                              scan_in[22]:scan_out[22] scan_in[23]:scan_out[23] \
                              scan_in[24]:scan_out[24] scan_in[25]:scan_out[25]
export SCAN_EXCLUDE         =
export SCAN_EXCLUDE_DOMAINS = clk_hr clk_lr clk_hr:fall clk_lr:fall
export SCAN_ASYNC_INPUTS    = core_rst_n sys_rst_n ring_rst_n

# ----------------------------------------------------------------------------
# Design checks
# ----------------------------------------------------------------------------

# In modes hr and lr scan_clk has no clock and reaches only the test mux,
# which test_mode holds on clk_core's functional source, so it needs no
# input delay there.
export CHECK_WAIVE = scan_clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# The top's logic lies in the north band and in the loop column, so a
# grid point takes a group only where its grid cell holds a register of
# the top. The grid is shifted so that rows of points run through the
# middle of the band and through both of the loop column's channels.
export SPARE_CLOCK_PIN        = $(CLOCK_MUX_OUTPUT)/Y
export SPARE_BAND_REGISTERS   = *
export SPARE_REGISTER_REGIONS = logic band
export SPARE_GRID_OFFSET      = 100.0 78.44

# The ring's banks and the FIFO's entries sit behind clock gates that open
# only when they load, so the block's spares take the clock ahead of them.
export SPARE_UNGATED         = 1

# The bypassed reset nets and the wide ring and scan inputs get balanced
# trees before the placement repair (reset_tree.tcl). Timing-driven
# placement buffered them in mode hr, where they have a whole period, as
# ladders of up to 23 buffers, and shift's 8 ns budget on the ring reset
# ended 1.489 ns short of release 1.1's margin (release 2.0). One register
# of each reset names its net.
export PRE_RESIZE_TCL       = $(FLOW_ROOT)/deneb_bfa/reset_tree.tcl
export RESET_TREE_REGISTERS = u_ring/cfg_held* u_ring/cfg_work* u_axis/res_tdata*
export RESET_TREE_FANOUT    = 8
export RESET_TREE_ROOT      = sg13g2_buf_16
export PORT_TREE_PORTS      = scan_en ring_capture

# Enables shared by more copies of a clock gate than this get a tree after
# the cloning (clock_gates.tcl).
export ENABLE_TREE_MIN      = 32

# Ties at the SRAMs' pins are shared after the placement repair
# (share_ties.tcl), which left one tie a pin: 1,024 of the top's 1,547.
export POST_RESIZE_TCL      = $(FLOW_ROOT)/common/share_ties.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The mux sits beside the clock pins, and a trunk of buffers carries
# clk_core along the north band to the hub in the middle of the strip. The
# tree builder grows the branches from the hub and the other clocks from
# their pins, and leaves the trunk as it is.
export CLOCK_MUX_PINS            = clk_hr clk_lr
export CLOCK_MUX_OUTPUT          = u_clkmux/u_test_mux/u_cell
export CLOCK_MUX_IDLE_PINS       = u_clkmux/u_nand_hr/u_cell/Y u_clkmux/u_nand_lr/u_cell/Y
export CLOCK_TRUNK_BUFFER        = sg13g2_buf_16
export CLOCK_TRUNK_STEP          = 450

# The window of 4.3 to 5.1 ns holds every clk_core sink in hr and lr at the
# slow corner on sign-off's parasitics, with the partitions read flat. The
# delay cells at the root aim the middle of the sinks' spread over both
# modes at the window's middle. The tree step sees the top's registers and
# SRAM clock pins, priced from placement; the routed blocks of runs K1 and
# K6 read the middle of all their sinks 0.235 ns later on sign-off's
# slow-corner parasitics (run K8) than that step's estimate of the same
# layouts (run V1), in both builds.
export CLOCK_INSERTION_TARGET    = 4.70
export CLOCK_INSERTION_ALLOWANCE = 0.235
export CLOCK_GATE_CELLS          = sg13g2_*lgcp_*
export CLOCK_HUB_NET             = clock_hub
export CLOCK_DELAY_CELLS         = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_INSERTION_TOLERANCE = 0.05

# Buffer behind each copy of a clock gate, and the largest half-perimeter
# of the registers behind one copy (clock_gates.tcl). Split by count alone,
# 24 copies of run L6 served registers up to 1.5 mm apart, and 85 register
# pins saw over 150 ps of clock slew at the typical corner in sign-off.
# Half the copies spanned under 100 um and 90% under 142 um. A limit of
# 80 um doubled the copies (run D7) and left the global routes' setup at
# -0.18 ns.
export CLOCK_GATE_BUFFER         = sg13g2_buf_4
export CLOCK_GATE_SPAN           = 150
export PRE_CTS_TCL               = $(FLOW_ROOT)/deneb_bfa/clock_trunk.tcl

# Setup margin of the repair after the tree (post_cts.tcl). At 0.7 ns the
# upsized cells left one global-route edge a track over its capacity (run
# L10); at 0.5 ns the tree step ends at 0.56 ns after its shift-mode hold
# pass (run L11).
export CTS_SETUP_MARGIN          = 0.5
export POST_CTS_TCL              = $(FLOW_ROOT)/deneb_bfa/post_cts.tcl
export CTS_ARGS                  = -sink_clustering_size $(CTS_LEAF_SIZE) -max_skew $(CTS_MAX_SKEW) \
                                   -repair_clock_nets -clk_nets {$(CLOCK_HUB_NET) clk_sys ring_clk clk_hr clk_lr}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With the partition's 0.50 and 0.30, global routing left one gcell edge
# over at the mouth of u_tone1's north window and two right below the pin
# edges of the loop column's northern SRAMs. Metal3 at 0.25 cleared the
# first, and Metal2 needed 0.30 for the others. With the spare groups in
# the band, one horizontal gcell edge just above u_tone2's north edge was
# again one track over (run R9, 16 of 15 tracks at x = 4,700 um), and
# Metal3 at 0.20 gives it room. In runs R10 to R12 the 20 um channel between
# u_tone1 and the loop column was one or two tracks over on up to 13
# vertical gcell edges from y = 850 to 1,071 um, where the ring's and the
# core's nets climb to the band past the loop SRAMs. The channels beside
# those SRAMs take no cells now (floorplan.tcl), and with Metal2 at 0.20
# the global route of run R12 had no overflow.
# In release 3.0 (run D5) the one edge left over by a track lay on Metal2
# in the channel east of the loop column's top SRAM, where the ring's and
# the loop's nets climb to the band; 0.15 leaves it that track.
export MAX_ROUTING_LAYER    = TopMetal1
export GRT_ADJUST_METAL2    = 0.15
# In release 3.0 (run D7) one horizontal edge of the band right above the
# loop column's east corridor was a track over at 0.20, with free tracks.
export GRT_ADJUST_METAL3    = 0.15
# The same edge stayed a track over with the ring's reset tree in place
# (run D9); Metal4 and Metal5 at 0.10 give the band's lowest row one more.
export GRT_ADJUST_UPPER     = 0.10
# With SRAM keep-outs of 4 um at the sides, two nets from the north
# band to the pin channel of the loop column's north-western SRAM crossed
# it on TopMetal1 where the stock 0.15 left one track a gcell: 3 gcell
# edges over by one track each.
export GRT_ADJUST_TOPMETAL1 = 0.0

# With the upper clock nets on Metal4 and Metal5 alone, their vertical
# steps, which only Metal4 could take, overflowed a gcell right below the
# pin edges of the loop column's northern SRAMs by one track. TopMetal1
# gives them room.
export CLOCK_MIN_LAYER      = Metal4
export CLOCK_MAX_LAYER      = TopMetal1
export PORT_DIODES          = 1
export PORT_BUFFER_CELL     = sg13g2_buf_2
export PORT_BUFFER_SKIP     = clk_hr clk_lr clk_sys ring_clk scan_clk test_mode scan_en
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/deneb_bfa/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/deneb_bfa/post_global_route.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every fill cell draws an Activ stub on its substrate tie, so a filled row
# merges into one comb of Activ as long as the die. Two rule groups of the
# kit's extra deck test each small shape against that comb and ran for
# hours on release 3.0 (run X4). The widest fill cells come first, which
# leaves one stub in 3.84 um where sg13g2_fill_2 left four.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# ECO after routing
# ----------------------------------------------------------------------------

# Flat timing read the top's own register paths up to 0.041 ns worse than
# the block's sign-off (run R6, u_fll_pi/context_26[20] at the fast corner),
# because the partitions load the top's clock tree with their real networks
# there. The stage repairs the block to that and its own 0.02 ns.
export ECO_HOLD_MARGIN = 0.06
