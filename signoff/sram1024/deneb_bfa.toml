# ============================================================================
# deneb_bfa.toml
# Sign-off of the block, 1024x32 memory option
# ============================================================================

include = ["signoff/deneb_bfa.limits.toml", "signoff/sram1024/deneb_bfa.common.toml"]
name = "deneb_bfa-sram1024"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as at a release of over 10,000 cells.
# On the block with the partitions' GDS merged, one of them ran 16 minutes
# where the partition took 2, and the set would take hours. The partition's
# own sign-off runs them on its GDS, and signoff/sram1024/deneb_bfa_extra.toml on
# the block's.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------

# The block testbench's checks cannot see an extra read of a loop SRAM,
# which changes only the SRAM's enables and its power. The workload run is
# repeated with a monitor at every SRAM that fails when reads run ahead of
# writes.
[[extra_bench]]
top = "deneb_bfa_tb"
files = ["tb/deneb_bfa_tb.sv", "tests/monitors/sram1024/sram_reads_monitor.sv"]
plusargs = ["+test=workload"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# The loop state's bank select is the option's own, so a fault in it must
# fail the bench.
[[fault]]
patch = "tests/cases/faults/sram1024/state_bank.patch"
fails = "bench"
