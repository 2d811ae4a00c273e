# ============================================================================
# tone_chan.toml
# Sign-off of the partition, 1024x32 memory option
# ============================================================================

include = "signoff/tone_chan.limits.toml"
design = "designs/sram1024/tone_chan.json"
name = "tone_chan-sram1024"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/sram1024/tone_chan/synth/tone_chan.v"
def = "build/sram1024/tone_chan/final/tone_chan.def"
gds = "build/sram1024/tone_chan/final/tone_chan.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "hr"
sdc = ["constraints/tone_chan.sdc"]
vars = { TIMING_MODE = "hr" }

[[mode]]
name = "lr"
sdc = ["constraints/tone_chan.sdc"]
vars = { TIMING_MODE = "lr" }

[[mode]]
name = "shift"
sdc = ["constraints/tone_chan.sdc"]
vars = { TIMING_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's share of each cycle, from the floorplan. The same figures hold in
# every mode because they are wire and cell delays.

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# distribution registers in the north band
[[timing.port]]
name = ["smp_*", "seq_*"]
input_ns = [0.0, 1.5]
against = "mean"

# working configuration
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.5]
against = "mean"

# synchronized core reset
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 4.0]
against = "mean"

# return register at the loop
[[timing.port]]
name = "amp_*"
output_ns = [0.0, 2.5]
against = "mean"

# scan chains, 30% of the clk_core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "mean"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, so the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Block testbench
# ----------------------------------------------------------------------------

# The partition's own testbench checks its ports in every cycle and is the
# one that counts at a release. The block testbench drives the partition
# from the top's sequencer and counts for coverage and mutants outside a
# release. Power takes the workload run of the partition's testbench, which
# replays the block's workload case, because the power check runs only the
# design's own testbench.
[[extra_bench]]
top = "deneb_bfa_tb"
files = ["rtl/bfa_adc_in.sv", "rtl/bfa_axis_out.sv", "rtl/bfa_clkmux.sv", "rtl/bfa_clock_nand2.sv",
         "rtl/bfa_result_fifo.sv", "rtl/bfa_ring.sv", "rtl/bfa_rst_sync.sv", "rtl/bfa_seq.sv",
         "rtl/bfa_sync.sv", "rtl/bfa_sync_noreset.sv", "rtl/deneb_bfa.sv", "rtl/fll_div.sv",
         "rtl/fll_norm.sv", "rtl/fll_pair.sv", "rtl/fll_pi.sv", "rtl/fll_pwl.sv", "rtl/sram1024/fll_state.sv",
         "tb/deneb_bfa_tb.sv"]
plusargs = ["+test=workload", "+test=lr_switch", "+test=averages", "+test=lengths", "+test=tone_off",
            "+test=overflow", "+test=resets", "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
            "+test=early", "+test=update_mid", "+test=stalls", "+test=test_mode"]

# The partition's testbench never builds a sum above 2^28 in the upper SRAM,
# so this bench drives averages there up to saturation.
[[extra_bench]]
top = "tone_chan_upper_bank_sums_tb"
files = ["tests/benches/sram1024/tone_chan_upper_bank_sums_tb.sv"]

# No other bench sends a beat outside the trace window, which is the only
# way to see at the ports in which cycle the clock gate closes.
[[extra_bench]]
top = "tone_chan_gate_timing_tb"
files = ["tests/benches/tone_chan_gate_timing_tb.sv"]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "tc_sine_rom"
reason = "the bench simulator reads the flattened form of the constant table (an ascending-range vector read by an indexed part-select whose start is negative) wrongly, so the run with no mutant fails. The table holds only constants, and the address and sign logic around it in tc_nco is still mutated."

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# These faults in the data path and the clock gate must each fail the bench,
# in addition to the mutant check.
[[fault]]
patch = "tests/cases/faults/cic_carry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/cic_weight.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/power_round.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/gate_drain.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/nco_cos_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sram1024/accum_bank.patch"
fails = "bench"
