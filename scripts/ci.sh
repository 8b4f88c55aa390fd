#!/usr/bin/env bash
# CI steps; each must pass, and the last line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# a signoff run passes only when it ends in PARTIAL with no FAIL line
signoff_partial() {
  local config=$1
  local log=$2
  shift 2
  signoff run "signoff/$config.toml" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL' "$log"
}
export -f signoff_partial

# model and generated cases
step model-test python3 model/test_model.py
step cases-current bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# function: lock, design, bench, coverage and mutants on the RTL
step function signoff_partial fec_rx build/ci/function.signoff --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# release 1.1: the ECO level's sources, design file and bench, and the counters' saturation
step eco1-function bash -c 'make eco1-design && signoff_partial fec_rx_eco1 build/ci/eco1-function.signoff --only lock,design,bench --out build/signoff/eco1-function'
step eco1-model-test python3 build/eco1/src/model/test_model.py
step saturation make check-saturation
step saturation-fails-on-bad-input make check-saturation-test

# release 1.2: the speed grade's design file and bench
step fec_rx_1000-function bash -c 'make fec_rx_1000-design && signoff_partial fec_rx_1000 build/ci/fec_rx_1000-function.signoff --only lock,design,bench --out build/signoff/fec_rx_1000-function'

# release 1.3: the tape-out part's design file and bench, and the ECO level's sources, bench, model
# self-test and revision register
step fec_rx_1000b-function bash -c 'make fec_rx_1000b-design && signoff_partial fec_rx_1000b build/ci/fec_rx_1000b-function.signoff --only lock,design,bench --out build/signoff/fec_rx_1000b-function'
step eco2-function bash -c 'make eco2-design && signoff_partial fec_rx_1000b_eco2 build/ci/eco2-function.signoff --only lock,design,bench --out build/signoff/eco2-function'
step eco2-model-test python3 build/fec_rx_1000b_eco2/src/model/test_model.py
step eco2-cases-current bash -c 'rm -rf build/ci/eco2-cases && cp -r build/fec_rx_1000b_eco2/src build/ci/eco2-cases && cd build/ci/eco2-cases && python3 model/gen_cases.py && diff -r tests/cases ../../fec_rx_1000b_eco2/src/tests/cases'
step revision make check-revision
step revision-fails-on-bad-input make check-revision-test
# release 1.4: the wide level's design file and bench
step fec_rx_wide-function bash -c 'make fec_rx_wide-design && signoff_partial fec_rx_wide build/ci/fec_rx_wide-function.signoff --only lock,design,bench --out build/signoff/fec_rx_wide-function'

# Flow through placement in its own build folder, with the syntheses of the ECO levels and of the
# speed grades beside it. Timing-driven global placement took 12 minutes in run 008, so CI places
# without it and leaves timing to the repair at placement.
ci_flow="FLOW_BUILD=$PWD/build/ci/flow FLOW_GPL_TIMING_DRIVEN=0"
make eco1-synth > build/ci/eco1-synth.log 2>&1 &
eco1_synth=$!
make fec_rx_1000-synth > build/ci/fec_rx_1000-synth.log 2>&1 &
fec_rx_1000_synth=$!
make fec_rx_1000b-synth > build/ci/fec_rx_1000b-synth.log 2>&1 &
fec_rx_1000b_synth=$!
make eco2-synth > build/ci/eco2-synth.log 2>&1 &
eco2_synth=$!
make fec_rx_wide-flow-slices FLOW_CORES=2 > build/ci/fec_rx_wide-slices.log 2>&1 &
fec_rx_wide_slices=$!
step place make place $ci_flow
step eco1-synth wait $eco1_synth
step fec_rx_1000-synth wait $fec_rx_1000_synth
step fec_rx_1000b-synth wait $fec_rx_1000b_synth
step eco2-synth wait $eco2_synth
step fec_rx_wide-slices wait $fec_rx_wide_slices
step eco1-early signoff_partial fec_rx_eco1 build/ci/eco1-early.signoff --early build/eco1/synth/synth.v --out build/signoff/eco1-early
step fec_rx_1000-early signoff_partial fec_rx_1000 build/ci/fec_rx_1000-early.signoff --early build/fec_rx_1000/flow/synth.v --out build/signoff/fec_rx_1000-early
step fec_rx_1000b-early signoff_partial fec_rx_1000b build/ci/fec_rx_1000b-early.signoff --early build/fec_rx_1000b/flow/synth.v --out build/signoff/fec_rx_1000b-early
step fec_rx_wide-early signoff_partial fec_rx_wide build/ci/fec_rx_wide-early.signoff --early build/fec_rx_wide/flow/synth.v --out build/signoff/fec_rx_wide-early
step eco2-early signoff_partial fec_rx_1000b_eco2 build/ci/eco2-early.signoff --early build/fec_rx_1000b_eco2/synth/synth.v --out build/signoff/eco2-early
step early signoff_partial fec_rx build/ci/early.signoff --early build/ci/flow/placed.odb --out build/signoff/early
step floorplan make check-floorplan $ci_flow
step floorplan-fails-on-bad-input make check-floorplan-test $ci_flow
step cells make check-cells $ci_flow
step cells-fail-on-bad-input make check-cells-test $ci_flow

# own simulations of the synthesized and placed netlists
step reset-sim bash scripts/reset_sim.sh build/ci/flow/synth.v
step reset-sim-fails-on-bad-input bash -c 'bash tests/cases/reset_flop_tied_low.sh build/ci/flow/synth.v build/ci/reset_flop_tied_low.v && ! bash scripts/reset_sim.sh build/ci/reset_flop_tied_low.v'
step scan-flush bash scripts/scan_flush.sh build/ci/flow/placed.odb build/ci/flow/scan_chains.tsv
step scan-flush-fails-on-bad-input bash -c 'SCAN_DB=build/ci/flow/placed.odb SCAN_CHAINS=build/ci/flow/scan_chains.tsv BAD_DB=build/ci/scan_links_swapped.odb openroad -no_init -exit tests/cases/scan_links_swapped.tcl && ! bash scripts/scan_flush.sh build/ci/scan_links_swapped.odb build/ci/flow/scan_chains.tsv'

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
