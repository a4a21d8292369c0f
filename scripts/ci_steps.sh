#!/bin/bash
# CI steps: bench, the cluster through placement, equivalence and early sign-off of every level, of the
# speed grade's levels and of the low-power derivative's cluster

cd "$(dirname "$0")/.."
export THREADS=${THREADS:-8}
passed=0
failed=0
failures=""

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# check the signoff verdict of a run, which prints it on its last line
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ "$status" -eq 0 ]
}

# the tools and the kit that the steps use
step tools bash -c 'for tool in make python3 signoff verilator tclsh; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done;
  test -x "$PYTHON_EXE" && test -d "$FLOW_HOME/platforms/asap7"'
mkdir -p build/ci

# lock, design description, testbench, coverage and mutants; an open item would stand in signoff/pending
step bench signoff_step build/ci/bench.log signoff/iex.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_bench

# the cluster through global placement, with its own checks
step synth-cluster make --no-print-directory synth-iex_cluster
step place-cluster make --no-print-directory place-iex_cluster
step check-placed-cluster make --no-print-directory check-placed-iex_cluster
step test-check-placed make --no-print-directory test-check-placed
step check-floorplan-cluster make --no-print-directory check-floorplan-iex_cluster
step test-check-floorplan make --no-print-directory test-check-floorplan
step test-pdn-landings make --no-print-directory test-pdn-landings
step equiv-cluster make --no-print-directory equiv-iex_cluster NETLIST=build/iex_cluster/placed.v

# the own checks' planted faults
step test-own-checks make --no-print-directory test-own-scan test-own-reset-x test-own-vt

# the interface checker with the bench, and its planted fault
step interface-bench make --no-print-directory interface-bench
step test-interface-checker make --no-print-directory test-interface-checker
step test-random-revivals make --no-print-directory test-random-revivals

# the bound on the result pools, proved on the RTL, and the proof seen to fail one slot lower
step pool-bound make --no-print-directory pool-bound
step test-pool-bound make --no-print-directory test-pool-bound

# constraints of every level before routing
step early-cluster signoff_step build/ci/early_cluster.log signoff/iex_cluster.toml --early build/iex_cluster/placed.def
step synth-network make --no-print-directory synth-iex_network
step early-network signoff_step build/ci/early_network.log signoff/iex_network.toml --early build/iex_network/synth.v
step synth-top make --no-print-directory synth-iex
step early-top signoff_step build/ci/early_top.log signoff/iex.toml --early build/iex/synth.v

# the 1066 MHz speed grade: every level synthesized with the grade's constraints, and judged early
step synth-grade make --no-print-directory synth GRADE=1066
step early-grade-cluster signoff_step build/ci/early_grade_cluster.log signoff/iex_cluster_1066.toml --early build/grade_1066/iex_cluster/synth.v
step early-grade-network signoff_step build/ci/early_grade_network.log signoff/iex_network_1066.toml --early build/grade_1066/iex_network/synth.v
step early-grade-top signoff_step build/ci/early_grade_top.log signoff/iex_1066.toml --early build/grade_1066/iex/synth.v

# the low-power derivative: its cluster synthesized with the build option and judged early, its bench on
# the RTL, and its clock checks seen to fail on each planted fault
step synth-lp make --no-print-directory synth-iex_cluster VARIANT=lp
step early-lp-cluster signoff_step build/ci/early_lp_cluster.log signoff/iex_cluster_lp.toml --early build/lp/iex_cluster/synth.v
step lp-bench make --no-print-directory lp-bench
step test-lp-clock-checks make --no-print-directory test-lp-clock-checks

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
