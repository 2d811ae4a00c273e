# ============================================================================
# deneb_bfa.common.toml
# Sign-off settings of the block, 1024x32 memory option
# ============================================================================

design = "designs/sram1024/deneb_bfa.json"
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/sram1024/deneb_bfa/synth/deneb_bfa.v"
def = "build/sram1024/deneb_bfa/final/deneb_bfa.def"
gds = "build/sram1024/deneb_bfa/final/deneb_bfa.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# A macro takes one view per corner, so the partition's views for the
# block were written with scan_en free. They hold the functional arcs and
# those of the scan ports, and serve every mode.
[[macro]]
name = "tone_chan"
lef = "build/sram1024/tone_chan/abstract/tone_chan.lef"
gds = "build/sram1024/tone_chan/final/tone_chan.gds"
report = "build/sram1024/signoff/tone_chan/report.json"
lib = { slow = "build/sram1024/tone_chan/abstract/tone_chan_slow.lib", typical = "build/sram1024/tone_chan/abstract/tone_chan_typ.lib", fast = "build/sram1024/tone_chan/abstract/tone_chan_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "hr"
sdc = ["constraints/deneb_bfa.sdc"]
vars = { TIMING_MODE = "hr" }

[[mode]]
name = "lr"
sdc = ["constraints/deneb_bfa.sdc"]
vars = { TIMING_MODE = "lr" }

[[mode]]
name = "shift"
sdc = ["constraints/deneb_bfa.sdc"]
vars = { TIMING_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# res_tready mirrors the result outputs
[[timing.port]]
name = "res_tready"
input_ns = [0.0, 4.0]

# In shift the tester holds the ADC pins, which keep the lr budget. The
# result and ring ports keep theirs in every mode.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.5, 7.2]

[[timing.port]]
name = ["res_tdata*", "res_tvalid", "res_tlast"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_si", "ring_shift", "ring_update", "ring_capture", "ring_so"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan chains, a quarter of the period of each chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift the reset synchronizers pass their pins through to every register
# of the domain. The tester holds the resets inactive while the chains shift.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "sys_rst_n", "ring_rst_n"]
reason = "reset pins bypass their synchronizers in test mode and stay inactive during shift"

# ring reset seen by the core
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring.u_sync_ring_rst.stage"]
reason = "the ring reset pin is sampled as data in clk_core so that the core discards a captured update"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sys_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in its own domain"

# foreign resets of the result FIFO
[[crossing]]
scheme = "reset"
from = ["u_rst_core.u_sync.stage", "u_rst_sys.u_sync.stage"]
reason = "each side of the result FIFO sees the other side's reset through a two-stage synchronizer"

# result FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
stages = 3
reason = "Gray-coded FIFO pointers through three-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
to = ["u_axis.res_tdata", "u_axis.res_tlast"]
reason = "FIFO words are read only below the synchronized write pointer"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_req", "u_ring.update_ack", "u_ring.resend_req", "u_ring.status_req", "u_ring.u_sync_status_req.stage"]
reason = "request and acknowledge levels of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_held"]
to = ["u_ring.cfg_stage"]
reason = "held configuration, captured through the staging copy's clock gate only while the synchronized request is steady"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.status_copy"]
reason = "held status, loaded only while the synchronized status request is high"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clkmux.en_hr", "u_clkmux.en_lr"]
gated_by = ["u_seq.sel_lr"]
reason = "each source enable into the other source's request synchronizer and the running-source synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.sel_lr"]
gated_by = ["u_clkmux.en_hr", "u_clkmux.en_lr"]
reason = "the clock select into the request synchronizers of both sources"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "tone_chan"
reason = "its registers sit behind its clock gate; in the flat zero-delay netlist the simulator raises the gated clock after the core's registers have updated, so every transfer into the partition moves by a cycle (the same flat netlist passes in the four-state simulator)"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, so the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Goals of the option
# ----------------------------------------------------------------------------

# The option's outline (specification, section 13.4) and its power bar,
# beside the specification's locked goals
[[goal]]
figure = "die_area_um2"
max = 8200000

[[goal]]
figure = "power_mw"
max = 134.0
