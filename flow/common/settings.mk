# ============================================================================
# settings.mk
# Flow settings shared by both levels
# ============================================================================

export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 6
export OR_SEED         = 1

export SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF    = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SRAM_GDS    = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_SLOW   = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_FAST   = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_TYP    = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both.
export CORNERS                = slow fast
export ADDITIONAL_LEFS       += $(SRAM_LEF)
export ADDITIONAL_GDS        += $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS  += $(SRAM_SLOW)
export ADDITIONAL_FAST_LIBS  += $(SRAM_FAST)
export ADDITIONAL_TYP_LIBS   += $(SRAM_TYP)

# Sign-off extracts once and scales capacitance by corner. The flow's
# estimates (layer_rc.tcl) and its extractions (extract.tcl) take the same
# scales.
export LAYER_PARASITICS_FILE  = $(FLOW_ROOT)/common/layer_rc.tcl
export RC_CAP_SCALE           = slow 1.12 typ 1.00 fast 0.88

# Nominal wire values of the estimates (layer_rc.tcl), in ohm/um and fF/um
# before the scale above. Resistance is that of the kit's extraction rules.
# Capacitance is a fit of sign-off's extraction of the partition of run R12
# to the routed length on each layer. The platform's values had 1.4 to 5.8
# times that resistance and up to 45% more capacitance, which put the
# partition's worst setup 0.15 ns low on its global routes (run R13).
# Metal5 takes the value of the clock nets on it (0.085 to 0.104), so that
# the insertion delay is not read too long. Signal wires there read 0.12.
export LAYER_RC               = Metal2 0.44 0.139  Metal3 0.44 0.147 \
                                Metal4 0.44 0.115  Metal5 0.44 0.100

# Placement estimates price the Steiner length of each net, which runs
# shorter than the route, at one value for all layers.
export WIRE_RC_SIGNAL         = 0.44 0.138
export WIRE_RC_CLOCK          = 0.44 0.110

# Cut resistance in ohm, as in the technology LEF and in sign-off's
# extraction. The platform gives a tenth of it.
export VIA_RC                 = Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2

# Extraction as sign-off's: the kit's rules and the technology LEF's via
# resistances, from a DEF (extract.tcl)
export EXTRACT_RULES          = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE         = CoreSite
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/common/scan_swap.tcl
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2 Metal4
export SCAN_MAX_LENGTH    = 700

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/common/post_global_place.tcl

# Spare cells
export SPARE_PITCH            = 200
export SPARE_CELLS            = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 \
                                sg13g2_mux2_1 sg13g2_dfrbp_1
export SPARE_TIE_LOW          = sg13g2_tielo
export SPARE_TIE_HIGH         = sg13g2_tiehi

# Shared ties at macro pins (share_ties.tcl), where a level sets
# POST_RESIZE_TCL. The kit's ties carry the library's default fanout of 8.
export TIE_SHARE_CELLS        = sg13g2_tielo sg13g2_tiehi
export TIE_SHARE_FANOUT       = 8
export TIE_SHARE_SPAN         = 40
export SPARE_HIGH_PINS        = A RESET_B

# Every clock domain of this many registers or more gets a spare flop.
export SPARE_MIN_DOMAIN       = 50

# Band groups stand at least this far above the highest macro, in um.
export SPARE_BAND_CLEARANCE   = 60
# Regions whose grid points take a group only beside a register named by
# SPARE_BAND_REGISTERS (logic, band)
export SPARE_REGISTER_REGIONS ?= band

# Spares take the clock ahead of any clock gate (spares.tcl)
export SPARE_UNGATED          = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 holds for the tree's leaves too. Leaves are
# built with 7 registers, so that each keeps room for one SRAM clock pin.
export CTS_MAX_FANOUT         = 8
export CTS_LEAF_SIZE          = 7
export CTS_MAX_SKEW           = 0.5
export CTS_ARGS               = -sink_clustering_size $(CTS_LEAF_SIZE) -max_skew $(CTS_MAX_SKEW) \
                                -repair_clock_nets
export SRAM_CLOCK_PINS        = A_CLK B_CLK
export PRE_CTS_TCL            = $(FLOW_ROOT)/common/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/common/post_cts.tcl

# Repair runs in the clock tree hook, after the constraints are read again
# with the tree's arrivals.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold margin over the constraints' own uncertainty, for the change from
# the repair's estimates to the routed layout (specification, section on
# timing margins).
export HOLD_SLACK_MARGIN      = 0.05

# Hold uncertainty at the SRAM clock pins during repair: the constraints'
# 0.05 ns and 0.12 ns for the routes to come (sram_hold.tcl).
export SRAM_HOLD_UNCERTAINTY  = 0.17
export SETUP_SLACK_MARGIN     = 0.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER            = Metal2

# The stock flow passes the routing layers only to its routing steps, so
# the clock tree's hook reads them under names of its own.
export SIGNAL_MIN_LAYER             = $(MIN_ROUTING_LAYER)
export SIGNAL_MAX_LAYER             = $(MAX_ROUTING_LAYER)
export GRT_ADJUST_METAL2            = 0.50
export GRT_ADJUST_METAL3            = 0.30
export GRT_ADJUST_UPPER             = 0.15
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_ROOT)/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_ROOT)/common/post_global_route.tcl
export ANTENNA_MARGIN               = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Detailed routing starts only from global routes within 0.1 ns of setup.
export GRT_MIN_SETUP_SLACK          = -0.1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells break rule M1.b of the kit, so rows are filled with plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# ECO after routing
# ----------------------------------------------------------------------------


# Hold slack that the stage repairs to. It times with sign-off's
# parasitics, so the margin covers only the wires of its own cells, which
# are estimated while it repairs. In check-case-eco the estimate read hold
# at the mended pin 0.003 ns (fast) and 0.010 ns (slow) below the extracted
# slack, and the margin is twice the larger.
export ECO_HOLD_MARGIN = 0.02

# With ECO_REPAIR = 0 the stage times the layout and passes it on unchanged.
export ECO_REPAIR      = 1

# A round repairs with the changed nets estimated. Where the extracted
# layout still misses, another round follows (block run R8: a cell sized for
# hold read +0.06 ns estimated and +0.038 ns extracted).
export ECO_ROUNDS      = 3
