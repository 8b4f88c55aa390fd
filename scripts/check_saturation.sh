#!/usr/bin/env bash
# Saturating counter check of fec_control in Icarus, against the RTL in one folder.
#   bash scripts/check_saturation.sh build/eco1/src/rtl
# Tests (must fail): the release 1.0 RTL, which wraps, and the ungated variant
#   bash scripts/check_saturation.sh rtl
#   cp -r build/eco1/src COPY && patch -d COPY -p1 < tests/cases/control_force_ungated.patch
#   bash scripts/check_saturation.sh COPY/rtl
set -u
fail() {
  echo "check_saturation FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: check_saturation.sh RTL_FOLDER"
rtl=$1
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/saturation_tb.sv
for file in "$rtl/fec_pkg.sv" "$rtl/fec_control.sv" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
build=$root/build/checks/saturation
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/saturation.vvp" "$build/compile.log" "$build/sim.log"

# compile
# Icarus reports an unsupported construct as "sorry" and may go on, so that counts as an error.
start=$SECONDS
iverilog -g2012 -o "$build/saturation.vvp" -s saturation_tb "$rtl/fec_pkg.sv" "$rtl/fec_control.sv" "$bench" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error (see $build/compile.log)"; }
if grep -qi 'sorry' "$build/compile.log"; then
  tail -20 "$build/compile.log"
  fail "unsupported construct (see $build/compile.log)"
fi

# run
timeout 120 vvp -n "$build/saturation.vvp" > "$build/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 120 s"
grep -v '^SATURATION ' "$build/sim.log" | tail -40
result=$(tail -n 1 "$build/sim.log")
[ $status -eq 0 ] || fail "vvp exited with $status"
case $result in
  "SATURATION PASS" | "SATURATION FAIL"*) ;;
  *) fail "no result line at the end of $build/sim.log" ;;
esac
echo "$result ($rtl, $((SECONDS - start)) s)"
[ "$result" = "SATURATION PASS" ]
