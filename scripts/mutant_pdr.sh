#!/usr/bin/env bash
# ============================================================================
# mutant_pdr.sh
# Model-checked equivalence of a changed RTL unit
# ============================================================================

set -euo pipefail

work=$(realpath -m "$PROOF_WORK")
mkdir -p "$work"
cd "$work"

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Each design is flattened, its SRAMs are turned into ports (their inputs
# compared, their outputs shared) and the cut wires into inputs. A cut is
# sound only where both designs compute the wire alike.
design_steps() {
  local name=$1 files=$2
  echo "read_liberty -lib $PROOF_SRAM_LIB"
  echo "read_slang --top $PROOF_TOP $(tr '\n' ' ' < "$files")"
  echo "hierarchy -top $PROOF_TOP"
  echo "proc"
  echo "flatten"
  echo "chformal -remove"
  echo "expose -evert t:$PROOF_SRAM_MACRO"
  for cut in $PROOF_CUTS; do echo "expose -input w:$cut"; done
  echo "opt_clean"
  echo "rename $PROOF_TOP $name"
  echo "design -stash $name"
}

# Every register of both designs starts at zero. The clocks and all other
# inputs, the reset among them, are free in every step of the global clock.
{
  design_steps golden "$PROOF_GOLDEN"
  design_steps changed "$PROOF_CHANGED"
  echo "design -copy-from golden -as golden golden"
  echo "design -copy-from changed -as changed changed"
  echo "miter -equiv -flatten golden changed miter"
  echo "hierarchy -top miter"
  echo "flatten"
  echo "opt_clean"
  echo "clk2fflogic"
  echo "setundef -undriven -anyseq"
  echo "opt -fast"
  echo "opt_clean"
  echo "dffunmap"
  echo "setundef -zero"
  echo "setundef -zero -init"
  echo "techmap"
  echo "opt -fast"
  echo "aigmap"
  echo "opt_clean"
  echo "stat"
  echo "write_aiger -zinit miter.aig"
} > miter.ys

yosys -q -l miter.log miter.ys > /dev/null 2>&1 || { tail -5 miter.log >&2; echo "mutant proof: the miter was not built" >&2; exit 2; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

timeout $((PROOF_TIMEOUT + 60)) yosys-abc -c "read_aiger miter.aig; strash; print_stats; scorr; print_stats; pdr -T $PROOF_TIMEOUT; print_status" \
  > pdr.log 2>&1 || true

# Exit 0 for a proof, 1 for a difference, 2 for anything else.
if grep -q '^Property proved' pdr.log && grep -q '^Status = 1 ' pdr.log; then
  echo "mutant proof: equivalent ($(grep '^Status' pdr.log))"
  exit 0
fi
if grep -q 'was asserted in frame' pdr.log; then
  echo "mutant proof: difference ($(grep -o 'was asserted in frame [0-9]*' pdr.log | head -1))"
  exit 1
fi
tail -5 pdr.log >&2
echo "mutant proof: no answer" >&2
exit 2
