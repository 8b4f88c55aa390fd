#!/usr/bin/env bash
# make signoff
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/signoff_run/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# build
step place make place
step final make final gds views

# Sign-off command. OPEN, with every miss listed in signoff/pending, passes this step, and only
# PASS signs off. SIGNOFF_ARGS=--record renews runs/signoff.csv.
step command bash -c 'signoff run signoff/fec_rx.toml -j 8 ${SIGNOFF_ARGS:-} | tee build/signoff_run/command.out; grep -Eq "^SIGNOFF (PASS|OPEN)" build/signoff_run/command.out'

# our own checks on the final database and netlists
step views-fail-on-bad-input make check-views-test
step slices make check-slices
step slices-fail-on-bad-input make check-slices-test
step floorplan make check-floorplan-routed
step floorplan-fails-on-bad-input make check-floorplan-routed-test
step cells bash -c 'CELLS_INPUT=build/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step reset-sim bash scripts/reset_sim.sh build/flow/synth.v
step reset-sim-final bash scripts/reset_sim.sh build/route/6_final.v
step scan-flush bash scripts/scan_flush.sh build/route/6_final.odb build/route/scan_chains.tsv

# reports for the run record: hold buffers by class, clock latency by sink group, layout picture
step hold-buffers make report-hold-buffers
step clock-groups make report-clock-groups
step picture make picture PICTURE_DB=build/route/6_final.odb

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
