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

# Threads: release 1.0 places on 8 and routes on 12, its ECO stage takes 12, the speed grade places
# on 7 and routes on 8, fec_rx_1000b places and routes on 7, its ECO stage takes 8, and fec_rx_wide
# places and routes on 8. Each step keeps within the 15 cores, and no two detailed routes run
# together, since each takes about 20 GB.
#
# SIGNOFF_PHASE=1 builds and checks releases 1.0 to 1.2 (fec_rx, fec_rx-eco1, fec_rx_1000),
# SIGNOFF_PHASE=2 releases 1.3 and 1.4 (fec_rx_1000b, fec_rx_1000b-eco2, fec_rx_wide); unset, both
# in turn. Each phase starts from an empty build folder as well as after the other.
phase=${SIGNOFF_PHASE:-all}
case $phase in 1|2|all) ;; *) echo "signoff: SIGNOFF_PHASE is '$phase', not 1 or 2"; exit 1 ;; esac

if [ "$phase" != 2 ]; then

# release 1.0 placement beside the speed grade's, and the ECO level's synthesis
background eco1-synth make eco1-design eco1-synth
background fec_rx_1000-place make fec_rx_1000-design fec_rx_1000-place
step place make place
collect eco1-synth
collect fec_rx_1000-place
step eco1-netlist make eco1-synth-netlist

# release 1.0 back end
step final make final gds views

# release 1.0 sign-off beside the ECO stage
background command run_signoff fec_rx command -j 3
step eco1 make eco1 eco1-gds eco1-views
collect command

# the speed grade's back end beside the ECO level's sign-off and our own checks of releases 1.0 and 1.1
background fec_rx_1000-final make fec_rx_1000-final fec_rx_1000-gds fec_rx_1000-views
background command-eco1 run_signoff fec_rx_eco1 command-eco1 -j 4
step views-fail-on-bad-input make check-views-test
step slices make check-slices
step slices-fail-on-bad-input make check-slices-test
step floorplan make check-floorplan-routed
step floorplan-fails-on-bad-input make check-floorplan-routed-test
step cells bash -c 'CELLS_INPUT=build/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step reset-sim bash scripts/reset_sim.sh build/flow/synth.v
step reset-sim-final bash scripts/reset_sim.sh build/route/6_final.v
step scan-flush bash scripts/scan_flush.sh build/route/6_final.odb build/route/scan_chains.tsv
step eco1-slices bash -c 'SLICES_DB=build/eco1/6_final.odb SLICES_SITES=build/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step eco1-floorplan bash -c 'FLOORPLAN_DB=build/eco1/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/eco1 openroad -no_init -exit scripts/check_floorplan.tcl'
step eco1-cells bash -c 'CELLS_INPUT=build/eco1/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step eco1-reset-sim bash scripts/reset_sim.sh build/eco1/synth/synth.v
step eco1-reset-sim-final bash scripts/reset_sim.sh build/eco1/6_final.v
step eco1-scan-flush bash scripts/scan_flush.sh build/eco1/6_final.odb build/route/scan_chains.tsv
step saturation make check-saturation
step saturation-fails-on-bad-input make check-saturation-test
collect fec_rx_1000-final
collect command-eco1

# the speed grade's sign-off beside our own checks of it and the reports for the run records (hold
# buffers by class, clock latency by sink group, pictures)
background command-fec_rx_1000 run_signoff fec_rx_1000 command-fec_rx_1000 -j 8
step fec_rx_1000-slice-sites cmp build/flow/slice_sites.tsv build/fec_rx_1000/flow/slice_sites.tsv
step fec_rx_1000-slices bash -c 'SLICES_DB=build/fec_rx_1000/route/6_final.odb SLICES_SITES=build/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step fec_rx_1000-floorplan bash -c 'FLOORPLAN_DB=build/fec_rx_1000/route/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/fec_rx_1000/route FLOW_SETTINGS=flow/fec_rx_1000.tcl openroad -no_init -exit scripts/check_floorplan.tcl'
step fec_rx_1000-cells bash -c 'CELLS_INPUT=build/fec_rx_1000/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step fec_rx_1000-reset-sim bash scripts/reset_sim.sh build/fec_rx_1000/flow/synth.v
step fec_rx_1000-reset-sim-final bash scripts/reset_sim.sh build/fec_rx_1000/route/6_final.v
step fec_rx_1000-scan-flush bash scripts/scan_flush.sh build/fec_rx_1000/route/6_final.odb build/fec_rx_1000/route/scan_chains.tsv
step fec_rx_1000-model-test python3 build/fec_rx_1000/src/model/test_model.py
step fec_rx_1000-saturation bash scripts/check_saturation.sh build/fec_rx_1000/src/rtl
step hold-buffers make report-hold-buffers
step clock-groups make report-clock-groups
step picture make picture PICTURE_DB=build/route/6_final.odb
step fec_rx_1000-hold-buffers make fec_rx_1000-report-hold-buffers
step fec_rx_1000-clock-groups make fec_rx_1000-report-clock-groups
step fec_rx_1000-picture make picture PICTURE_DB=build/fec_rx_1000/route/6_final.odb PICTURE_BUILD=build/fec_rx_1000/picture PICTURE_PNG=doc/layout_1000.png
collect command-fec_rx_1000

fi
if [ "$phase" != 1 ]; then

# fec_rx_1000b's placement beside fec_rx_wide's, the ECO level's synthesis and release 1.0's slice
# sites, against which fec_rx_1000b and its ECO level are held
background eco2-synth make eco2-design eco2-synth FLOW_CORES=1
background fec_rx_1000b-place make fec_rx_1000b-design fec_rx_1000b-place
step fec_rx_wide-place make fec_rx_wide-design fec_rx_wide-place
collect eco2-synth
collect fec_rx_1000b-place
step release-1.0-slice-sites make flow-slices FLOW_CORES=1

# fec_rx_1000b's back end beside fec_rx_wide's tree and global route
background fec_rx_wide-groute make fec_rx_wide-route-groute
step fec_rx_1000b-final make fec_rx_1000b-final fec_rx_1000b-gds fec_rx_1000b-views
collect fec_rx_wide-groute

# fec_rx_wide's back end beside fec_rx_1000b's sign-off
background command-fec_rx_1000b run_signoff fec_rx_1000b command-fec_rx_1000b -j 7
step fec_rx_wide-final make fec_rx_wide-final fec_rx_wide-gds fec_rx_wide-views
collect command-fec_rx_1000b

# the metal ECO beside fec_rx_wide's sign-off
background command-fec_rx_wide run_signoff fec_rx_wide command-fec_rx_wide -j 7
step eco2 make eco2 eco2-gds eco2-views eco2-layers eco2-synth-netlist
collect command-fec_rx_wide

# the ECO level's sign-off beside our own checks of fec_rx_1000b and its ECO level. The slices of
# both are held to release 1.0's sites, and the spares are checked on both databases.
background command-eco2 run_signoff fec_rx_1000b_eco2 command-eco2 -j 8
G1000B="FLOW_SETTINGS='flow/fec_rx_1000.tcl flow/fec_rx_1000b.tcl'"
step fec_rx_1000b-slice-sites cmp build/flow/slice_sites.tsv build/fec_rx_1000b/flow/slice_sites.tsv
step fec_rx_1000b-slices bash -c 'SLICES_DB=build/fec_rx_1000b/route/6_final.odb SLICES_SITES=build/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step fec_rx_1000b-floorplan bash -c "FLOORPLAN_DB=build/fec_rx_1000b/route/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/fec_rx_1000b/route $G1000B openroad -no_init -exit scripts/check_floorplan.tcl"
step fec_rx_1000b-cells bash -c 'CELLS_INPUT=build/fec_rx_1000b/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step fec_rx_1000b-spares make fec_rx_1000b-check-spares
step fec_rx_1000b-spares-fail-on-bad-input make fec_rx_1000b-check-spares-test
step fec_rx_1000b-reset-sim bash scripts/reset_sim.sh build/fec_rx_1000b/flow/synth.v
step fec_rx_1000b-reset-sim-final bash scripts/reset_sim.sh build/fec_rx_1000b/route/6_final.v
step fec_rx_1000b-scan-flush bash scripts/scan_flush.sh build/fec_rx_1000b/route/6_final.odb build/fec_rx_1000b/route/scan_chains.tsv
step fec_rx_1000b-hold-buffers make fec_rx_1000b-report-hold-buffers
step fec_rx_1000b-clock-groups make fec_rx_1000b-report-clock-groups
step fec_rx_1000b-picture make picture PICTURE_DB=build/fec_rx_1000b/route/6_final.odb PICTURE_BUILD=build/fec_rx_1000b/picture PICTURE_PNG=doc/layout_1000b.png
step eco2-slices bash -c 'SLICES_DB=build/fec_rx_1000b_eco2/6_final.odb SLICES_SITES=build/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step eco2-floorplan bash -c "FLOORPLAN_DB=build/fec_rx_1000b_eco2/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/fec_rx_1000b_eco2 $G1000B openroad -no_init -exit scripts/check_floorplan.tcl"
step eco2-cells bash -c 'CELLS_INPUT=build/fec_rx_1000b_eco2/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step eco2-spares make eco2-check-spares
step eco2-reset-sim bash scripts/reset_sim.sh build/fec_rx_1000b_eco2/synth/synth.v
step eco2-reset-sim-final bash scripts/reset_sim.sh build/fec_rx_1000b_eco2/6_final.v
step eco2-scan-flush bash scripts/scan_flush.sh build/fec_rx_1000b_eco2/6_final.odb build/fec_rx_1000b/route/scan_chains.tsv
step eco2-model-test python3 build/fec_rx_1000b_eco2/src/model/test_model.py
step eco2-saturation bash scripts/check_saturation.sh build/fec_rx_1000b_eco2/src/rtl
step revision make check-revision
step revision-fails-on-bad-input make check-revision-test

# our own checks of fec_rx_wide: its slices against its own sites, its floorplan against its own
# outline and keep-out, and the reports for the run record
GWIDE="FLOW_SETTINGS=flow/fec_rx_wide.tcl"
step fec_rx_wide-slices bash -c 'SLICES_DB=build/fec_rx_wide/route/6_final.odb SLICES_SITES=build/fec_rx_wide/flow/slice_sites.tsv openroad -no_init -exit scripts/check_slices.tcl'
step fec_rx_wide-floorplan bash -c "FLOORPLAN_DB=build/fec_rx_wide/route/6_final.odb FLOORPLAN_STITCHED=1 FLOORPLAN_TMP=build/fec_rx_wide/route $GWIDE openroad -no_init -exit scripts/check_floorplan.tcl"
step fec_rx_wide-floorplan-fails-on-bad-input make fec_rx_wide-check-keepout-edge-test
step fec_rx_wide-cells bash -c 'CELLS_INPUT=build/fec_rx_wide/route/6_final.odb openroad -no_init -exit scripts/check_cells.tcl'
step fec_rx_wide-spares make fec_rx_wide-check-spares
step fec_rx_wide-reset-sim bash scripts/reset_sim.sh build/fec_rx_wide/flow/synth.v
step fec_rx_wide-reset-sim-final bash scripts/reset_sim.sh build/fec_rx_wide/route/6_final.v
step fec_rx_wide-scan-flush bash scripts/scan_flush.sh build/fec_rx_wide/route/6_final.odb build/fec_rx_wide/route/scan_chains.tsv
step fec_rx_wide-model-test python3 build/fec_rx_wide/src/model/test_model.py
step fec_rx_wide-saturation bash scripts/check_saturation.sh build/fec_rx_wide/src/rtl
step fec_rx_wide-hold-buffers make fec_rx_wide-report-hold-buffers
step fec_rx_wide-clock-groups make fec_rx_wide-report-clock-groups
step fec_rx_wide-picture make picture PICTURE_DB=build/fec_rx_wide/route/6_final.odb PICTURE_BUILD=build/fec_rx_wide/picture PICTURE_PNG=doc/layout_wide.png
collect command-eco2

fi

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
