#!/usr/bin/env bash
# Project checks
set -euo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
start=$SECONDS

step() {
  echo "check: $* ($((SECONDS - start)) s)"
}

# Run the two levels' sign-off of the sources side by side, four cores each
# signoff's own default of every core has once failed to start a bench script
# with "Text file busy". Each level's log is printed once both have ended.
step "sign-off of the sources, the testbench, its mutants and its coverage, both levels"
mkdir -p build/logs
status=0
signoff run signoff/attn_tile.toml --only lock,design,bench,mutants,coverage -j 4 > build/logs/check_tile.log 2>&1 &
tile_job=$!
signoff run signoff/attn_top.toml --only lock,design,bench,mutants,coverage -j 4 > build/logs/check_top.log 2>&1 &
top_job=$!
wait $tile_job || status=1
wait $top_job || status=1
cat build/logs/check_tile.log build/logs/check_top.log
if [ $status -ne 0 ]; then
  echo "check: FAIL sign-off of the sources"
  exit 1
fi

step "four-state reset simulation of the RTL"
python3 scripts/reset_sim.py

step "arming of the tile accumulator's check"
bash scripts/arming_check.sh

step "configuration crossing around a core reset"
bash scripts/config_crossing.sh

step "configuration engine and handshake under CAP writes"
bash scripts/config_engine.sh

step "four-state configuration handshake after power-up"
bash scripts/config_power_up.sh

step "tile through placement, with its checks"
make tile-place

step "early sign-off of the placed tile"
signoff run signoff/attn_tile.toml --early build/attn_tile/4_place.odb

step "floorplan and scan targets of the tile"
python3 scripts/check_floorplan.py attn_tile

step "scan shift through every chain of the placed tile"
python3 scripts/scan_shift.py attn_tile --netlist build/attn_tile/4_place.odb

step "top synthesis on the tile's abstract"
make top-synth

step "early sign-off of the synthesized top"
signoff run signoff/attn_top.toml --early build/attn_top/orfs/results/asap7/attn_top/base/1_2_yosys.v

step "reference model tests"
python3 -m pytest -q tests

step "done"
