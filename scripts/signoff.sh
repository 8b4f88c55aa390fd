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

# A step in the background: its status goes to a file, and collect counts it.
background() {
  local name=$1
  shift
  ( start=$SECONDS
    if "$@" > "build/signoff_run/$name.log" 2>&1; then echo "passed $((SECONDS - start))"; else echo "FAILED $((SECONDS - start))"; fi \
      > "build/signoff_run/$name.status" ) &
}

collect() {
  local name=$1
  wait
  read -r verdict seconds < "build/signoff_run/$name.status" || verdict=FAILED
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    echo "signoff: $name passed ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED, last lines of build/signoff_run/$name.log:"
    tail -25 "build/signoff_run/$name.log"
  fi
}

# Sign-off command. OPEN, with every miss listed in signoff/pending, passes this step, and only
# PASS signs off. SIGNOFF_ARGS=--record renews runs/signoff.csv.
run_signoff() {
  local config=$1
  local out=$2
  shift 2
  signoff run "signoff/$config.toml" "$@" ${SIGNOFF_ARGS:-} | tee "build/signoff_run/$out.out"
  grep -Eq "^SIGNOFF (PASS|OPEN)" "build/signoff_run/$out.out"
}

# Threads: release 1.0 places on 8 and routes on 12, the ECO stage takes 12, and the speed grade
# places on 7 and routes on 8. The phases below keep each pair within the 15 cores.

# release 1.0 placement beside the speed grade's, and the ECO level's synthesis
background eco1-synth make eco1-design eco1-synth
background fec_rx_1000-place make fec_rx_1000-design fec_rx_1000-place
step place make place
collect eco1-synth
collect fec_rx_1000-place
step eco1-netlist make eco1-synth-netlist
step final make final gds views

# release 1.0 sign-off beside the ECO stage
background command run_signoff fec_rx command -j 3
step eco1 make eco1 eco1-gds eco1-views
collect command

# the speed grade's back end beside the ECO level's sign-off and our own checks of both
background fec_rx_1000-final make fec_rx_1000-final fec_rx_1000-gds fec_rx_1000-views
step command-eco1 run_signoff fec_rx_eco1 command-eco1 -j 4

# our own checks on the release 1.0 database and netlists
step views-fail-on-bad-input make check-views-test
step slices make check-slices
step slices-fail-on-bad-input make check-slices-test
step floorplan make check-floorplan-routed
step floorplan-fails-on-bad-input make check-floorplan-routed-test
step cells bash -c 'CELLS_INPUT=build/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step reset-sim bash scripts/reset_sim.sh build/flow/synth.v
step reset-sim-final bash scripts/reset_sim.sh build/route/6_final.v
step scan-flush bash scripts/scan_flush.sh build/route/6_final.odb build/route/scan_chains.tsv

# the same on the ECO database and netlists, and the counters' saturation
step eco1-slices bash -c 'SLICES_DB=build/eco1/6_final.odb SLICES_SITES=build/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step eco1-floorplan bash -c 'FLOORPLAN_DB=build/eco1/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/eco1 openroad -no_init -exit scripts/check_floorplan.tcl'
step eco1-cells bash -c 'CELLS_INPUT=build/eco1/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step eco1-reset-sim bash scripts/reset_sim.sh build/eco1/synth/synth.v
step eco1-reset-sim-final bash scripts/reset_sim.sh build/eco1/6_final.v
step eco1-scan-flush bash scripts/scan_flush.sh build/eco1/6_final.odb build/route/scan_chains.tsv
step saturation make check-saturation
step saturation-fails-on-bad-input make check-saturation-test

# reports for the run records: hold buffers by class, clock latency by sink group, layout picture
step hold-buffers make report-hold-buffers
step clock-groups make report-clock-groups
step picture make picture PICTURE_DB=build/route/6_final.odb

# the speed grade: sign-off, then our own checks on its database and netlists. Its slices are held
# to release 1.0's sites, and its saturation test and model self-test run on its own patched copy.
collect fec_rx_1000-final
step command-fec_rx_1000 run_signoff fec_rx_1000 command-fec_rx_1000 -j 8
step fec_rx_1000-slice-sites cmp build/flow/slice_sites.tsv build/fec_rx_1000/flow/slice_sites.tsv
step fec_rx_1000-slices bash -c 'SLICES_DB=build/fec_rx_1000/route/6_final.odb SLICES_SITES=build/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step fec_rx_1000-floorplan bash -c 'FLOORPLAN_DB=build/fec_rx_1000/route/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/fec_rx_1000/route FLOW_SETTINGS=flow/fec_rx_1000.tcl openroad -no_init -exit scripts/check_floorplan.tcl'
step fec_rx_1000-cells bash -c 'CELLS_INPUT=build/fec_rx_1000/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step fec_rx_1000-reset-sim bash scripts/reset_sim.sh build/fec_rx_1000/flow/synth.v
step fec_rx_1000-reset-sim-final bash scripts/reset_sim.sh build/fec_rx_1000/route/6_final.v
step fec_rx_1000-scan-flush bash scripts/scan_flush.sh build/fec_rx_1000/route/6_final.odb build/fec_rx_1000/route/scan_chains.tsv
step fec_rx_1000-model-test python3 build/fec_rx_1000/src/model/test_model.py
step fec_rx_1000-saturation bash scripts/check_saturation.sh build/fec_rx_1000/src/rtl
step fec_rx_1000-hold-buffers make fec_rx_1000-report-hold-buffers
step fec_rx_1000-clock-groups make fec_rx_1000-report-clock-groups
step fec_rx_1000-picture make picture PICTURE_DB=build/fec_rx_1000/route/6_final.odb PICTURE_BUILD=build/fec_rx_1000/picture PICTURE_PNG=doc/layout_1000.png

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
