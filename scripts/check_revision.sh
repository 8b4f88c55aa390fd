#!/usr/bin/env bash
# Revision register check of fec_control in Icarus, against the RTL in one folder.
#   bash scripts/check_revision.sh build/fec_rx_1000b_eco2/src/rtl
# Tests (must fail): the release RTL without the register, and the variant that takes a stream start there
#   bash scripts/check_revision.sh rtl
#   cp -r build/fec_rx_1000b_eco2/src COPY && patch -d COPY -p1 < tests/cases/revision_accepts_start.patch
#   bash scripts/check_revision.sh COPY/rtl
set -u
fail() {
  echo "check_revision FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: check_revision.sh RTL_FOLDER"
rtl=$1
root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/revision_tb.sv
for file in "$rtl/fec_pkg.sv" "$rtl/fec_control.sv" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
build=$root/build/checks/revision
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/revision.vvp" "$build/compile.log" "$build/sim.log"

# compile
# Icarus reports an unsupported construct as "sorry" and may go on, so that counts as an error.
start=$SECONDS
iverilog -g2012 -o "$build/revision.vvp" -s revision_tb "$rtl/fec_pkg.sv" "$rtl/fec_control.sv" "$bench" \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error (see $build/compile.log)"; }
if grep -qi 'sorry' "$build/compile.log"; then
  tail -20 "$build/compile.log"
  fail "unsupported construct (see $build/compile.log)"
fi

# run
timeout 60 vvp -n "$build/revision.vvp" > "$build/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after 60 s"
grep -v '^REVISION ' "$build/sim.log" | tail -40
result=$(tail -n 1 "$build/sim.log")
[ $status -eq 0 ] || fail "vvp exited with $status"
case $result in
  "REVISION PASS" | "REVISION FAIL"*) ;;
  *) fail "no result line at the end of $build/sim.log" ;;
esac
echo "$result ($rtl, $((SECONDS - start)) s)"
[ "$result" = "REVISION PASS" ]
