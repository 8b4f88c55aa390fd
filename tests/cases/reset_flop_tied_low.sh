#!/usr/bin/env bash
# Bad netlist for the reset simulation: the internal reset flop's D tied low, so reset never acts (must fail)
#   bash tests/cases/reset_flop_tied_low.sh build/flow/synth.v build/checks/reset_flop_tied_low.v
set -eu
mkdir -p "$(dirname "$2")"
awk '/ \\rst\$_DFF_P_ / { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); found = 0; tied = 1 } { print } END { exit !tied }' "$1" > "$2"
