#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a layout netlist to the RTL
# ============================================================================

set -euo pipefail

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_args=()
for lib in $EQUIV_LIBS; do lib_args+=(--lib "$lib"); done
for box in ${EQUIV_BLACKBOXES:-}; do lib_args+=(--blackbox "$box"); done
port_args=()
for port in ${EQUIV_REMOVE_PORTS:-}; do port_args+=(--remove-port "$port"); done

gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" "${port_args[@]}" \
  --findings in/ref.findings -o in/ref.v $(cat "$EQUIV_SOURCES") > ref.log 2>&1

# The job keeps golden_x free, so an x of the reference must be matched
# by the netlist for every value that it could take. Such findings are
# listed and do not stop the check. A reference that was not written does.
if grep -q '^stop ' in/ref.findings; then
  grep '^stop ' in/ref.findings >&2
  exit 1
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' in/ref.findings | sed 's/^/equiv: reference finding: /' || true

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

strip_args=()
for port in ${EQUIV_REMOVE_PORTS:-}; do strip_args+=(--port "$port"); done
if [ ${#strip_args[@]} -gt 0 ]; then
  python3 "$EQUIV_SCRIPTS/strip_ports.py" --top "$EQUIV_TOP" "${strip_args[@]}" "$EQUIV_NETLIST" in/net.v
else
  cp "$EQUIV_NETLIST" in/net.v
fi
if [ -n "${EQUIV_MUTATION:-}" ]; then
  sed -i -f "$EQUIV_MUTATION" in/net.v
  cmp -s "$EQUIV_NETLIST" in/net.v && { echo "equiv: the mutation changed nothing" >&2; exit 1; }
fi
cp -r "$EQUIV_STAGES" in/stages

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quote_list() {
  local items=()
  for item in "$@"; do items+=("'$item'"); done
  local IFS=,
  echo "[${items[*]}]"
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quote_list $EQUIV_LIBS)"
  echo "mode: ${EQUIV_MODE:-replace}"
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {$EQUIV_RESET}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-2}"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $EQUIV_CLOCKS)"
  [ -n "${EQUIV_CONSTANTS:-}" ] && echo "constants: {$EQUIV_CONSTANTS}"
  [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
  echo "threads: $EQUIV_THREADS"
} > job.yaml

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference, and 2 to 5 leave the question
# open, which fails as well.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log | sed 's/^.*\] //'
exit $status
