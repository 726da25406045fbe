#!/usr/bin/env bash
# ===========================================================================
# ci.sh  Steps of the continuous integration run
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# $1 step name, rest: command; the log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# ---------------------------------------------------------------------------
# Tools on this machine
# ---------------------------------------------------------------------------

for command in signoff verilator openroad python3 make; do
  if ! command -v "$command" > /dev/null; then
    echo "FAIL  tools: $command not found"
    failed=$((failed + 1))
  fi
done

# ---------------------------------------------------------------------------
# Model, RTL and testbench
# ---------------------------------------------------------------------------

step model-dither        python3 tests/model/test_covariance.py
step unit-benches        make unit
step unit-outq-fault     make test-unit-outq-fault
step unit-cases-fault    make test-unit-cases-fault
step unit-mbist-fault    make test-unit-mbist-fault
step unit-branch-fault   make test-unit-branch-fault
step signoff-top-bench   signoff run signoff/fde_top.toml    --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-top-bench
step signoff-branch-bench signoff run signoff/fde_branch.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-branch-bench

# ---------------------------------------------------------------------------
# Synthesis, branch through global placement, equivalence
# ---------------------------------------------------------------------------

# The layout starts from the base netlist: the stitched branch is checked
# against the base RTL, and the synthesized branch against this RTL
step synthesis           make synth
step layout-branch-gpl   make ci-layout
step equivalence         make equivalence EQUIV_BASE=1 EQUIV_NETLIST=build/fde_branch/layout/stitched.v
step equivalence-synth   make equivalence
step floorplan-check-faults make test-floorplan-check

# ---------------------------------------------------------------------------
# Constraints of every level before routing
# ---------------------------------------------------------------------------

step signoff-branch-early signoff run signoff/fde_branch.toml --early build/fde_branch/layout/stitched.def --out build/signoff/ci-branch-early
step signoff-top-early    signoff run signoff/fde_top.toml    --early build/fde_top/synth/fde_top.v        --out build/signoff/ci-top-early

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
