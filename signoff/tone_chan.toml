# ============================================================================
# tone_chan.toml
# Sign-off configuration of the tone-channel partition
# ============================================================================

include = "signoff/tone_chan.limits.toml"
design = "designs/tone_chan.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/tone_chan/synth/tone_chan.v"
def = "build/tone_chan/final/tone_chan.def"
gds = "build/tone_chan/final/tone_chan.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
# Partition testbench
# ----------------------------------------------------------------------------

# The block testbench reads the partition's sums only where it expects them,
# so this bench checks the partition's ports in every cycle.
[[extra_bench]]
top = "tone_chan_tb"
files = ["tb/tone_chan_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4", "+seed=5", "+seed=6", "+seed=7 +saturate",
            "+seed=8 +test_mode"]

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
patch = "tests/cases/faults/accum_bank.patch"
fails = "bench"
