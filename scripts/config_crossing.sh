#!/usr/bin/env bash
# Configuration crossing around a core reset
# Builds tb/attn_config_crossing_tb.sv with the ring node and the configuration
# receiver in Verilator and sweeps the start of a core reset of 16 to 32 cycles
# over 120 ns in 100 ps steps, with clk at 941 ps and at 10 ns. Fails when
# Verilator is missing, the build or the run fails, or the bench reports a
# problem or no verdict.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/sim/config_crossing}
say() { echo "config_crossing: $*"; }
command -v verilator > /dev/null || { say "FAIL verilator not found"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# Build the node and the receiver with the bench
say "building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module attn_config_crossing_tb -Mdir "$build/obj" -o Vcrossing \
    rtl/attn_pkg.sv rtl/attn_center_pkg.sv rtl/attn_sync.sv rtl/attn_ring_node.sv rtl/attn_config_receiver.sv \
    tb/attn_config_crossing_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  say "FAIL the bench did not build"
  exit 1
fi

# Run the sweep and pass on its verdict alone
say "sweeping the core reset"
status=0
"$build/obj/Vcrossing" 2>&1 | tee "$build/run.log" || status=1
if [ $status -ne 0 ]; then
  say "FAIL the run ended with an error"
  exit 1
fi
if [ "$(grep '^config_crossing: \(PASS\|FAIL\)' "$build/run.log" | tail -n 1)" != "config_crossing: PASS" ]; then
  grep -q '^config_crossing: FAIL' "$build/run.log" || say "FAIL the run gave no verdict"
  exit 1
fi
