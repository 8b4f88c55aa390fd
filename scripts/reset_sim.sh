#!/usr/bin/env bash
# Four-state reset simulation of a gate-level fec_rx in Icarus, from unknown flops and memories.
#   bash scripts/reset_sim.sh [netlist]        (default build/flow/synth.v)
# Test (must fail, reset flop's D tied low):
#   bash tests/cases/reset_flop_tied_low.sh build/flow/synth.v build/checks/reset_flop_tied_low.v
#   bash scripts/reset_sim.sh build/checks/reset_flop_tied_low.v
set -u
fail() {
  echo "reset_sim FAIL: $*"
  exit 1
}

netlist=${1:-build/flow/synth.v}
build=build/checks/reset_sim
bench=tests/reset_sim_tb.v
memories="models/fakeregfile_32x46.v models/fakeregfile_64x64.v"
for file in "$netlist" $bench $memories; do
  [ -f "$file" ] || fail "missing $file"
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no ASAP7 cell models under FLOW_HOME"
command -v iverilog > /dev/null || fail "iverilog not found"
mkdir -p $build

# LVT and SLVT cell models
# The kit models only RVT, so run-time copies get the other flavours' names. Flop outputs get
# 20 ps: with zero-delay flops, a flop behind a clock gate races the ungated flops that feed it.
cells=$build/asap7_cells.v
: > $cells
for vt in L SL; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.02 (\2, int_fwire_\3);/' \
        $kit/asap7sc7p5t_${family}_RVT_TT_*.v >> $cells
  done
done
grep -q 'buf #0.02 (QN, int_fwire_IQN)' $cells || fail "flop outputs in $cells were not found"

# compile and run
start=$SECONDS
iverilog -g2012 -o $build/reset_sim.vvp -s reset_sim_tb $bench "$netlist" $memories $cells \
  > $build/compile.log 2>&1 || { tail -20 $build/compile.log; fail "compile error (see $build/compile.log)"; }
timeout 900 vvp -n $build/reset_sim.vvp > $build/sim.log 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 900 s"
grep -v -e '^reset_sim ' -e 'finish called' $build/sim.log | tail -12
result=$(grep '^reset_sim \(PASS\|FAIL\)' $build/sim.log | tail -1)
[ $status -eq 0 ] || fail "vvp exited with $status"
[ -n "$result" ] || fail "no result line in $build/sim.log"
echo "$result ($netlist, $((SECONDS - start)) s)"
[[ $result == "reset_sim PASS"* ]]
