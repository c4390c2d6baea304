#!/usr/bin/env bash
# Configuration engine and handshake under CAP writes
# Builds tb/attn_config_engine_tb.sv with the ring node and the configuration
# receiver in Verilator and runs it with clk at 941 ps and at 10 ns. Each run
# checks every core copy against floor(2^36 / cap) and cap x 1512775 / 2^12,
# writes every legal cap, and holds every write of bursts 2 to 40 ring cycles
# apart to T_cfg. Fails when Verilator is missing, the build fails or a run
# does not end in PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/sim/config_engine}
say() { echo "config_engine: $*"; }
command -v verilator > /dev/null || { say "FAIL verilator not found"; exit 1; }
rm -rf "$build"
mkdir -p "$build"
say "building the bench"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module attn_config_engine_tb -Mdir "$build/obj" -o Vengine \
    rtl/attn_pkg.sv rtl/attn_center_pkg.sv rtl/attn_sync.sv rtl/attn_ring_node.sv \
    rtl/attn_config_receiver.sv tb/attn_config_engine_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  say "FAIL the bench did not build"
  exit 1
fi
status=0
for run in "fast 1" "fast 2" "slow 3"; do
  set -- $run
  say "clk $1, seed $2"
  "$build/obj/Vengine" +clk=$1 +seed=$2 > "$build/run_$1_$2.log" 2>&1 || true
  grep '^config_engine:' "$build/run_$1_$2.log" | tail -n 3
  if ! grep -q '^config_engine: PASS$' "$build/run_$1_$2.log"; then
    say "FAIL clk $1, seed $2"
    status=1
  fi
done
[ $status -eq 0 ] && say "PASS" || say "FAIL"
exit $status
