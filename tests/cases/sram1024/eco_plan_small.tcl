# ============================================================================
# eco_plan_small.tcl
# Small metal-change plan for the 1024x32 option's block
# ============================================================================

# A ring register's bit, buffered by a spare group near the ring, meets a
# loop register in a NAND and an inverter of a spare group in the loop
# column, whose output would become the loop register's input. Run only as a dry run (make eco-plan), which must
# find groups on the option's floorplan and change nothing.
eco_plan_register primed {u_fll_state/primed[0]}
eco_plan_register config {u_ring/cfg_work[6]}

eco_plan_role loop primed
eco_plan_role ring config
eco_plan_link loop ring
eco_plan_prefix small

foreach {role kind pin signal} {
  ring  buf    A   config
  ring  buf    X   small_config
  loop  nand2  A   primed
  loop  nand2  B   small_config
  loop  nand2  Y   small_n
  loop  inv    A   small_n
  loop  inv    Y   small_x
} {
  eco_plan_gate $role $kind $pin $signal
}
eco_plan_move primed D small_x
