#!/usr/bin/env bash
# Arming of the tile accumulator's swap and shift check
# Builds tb/attn_tile_accumulator_check_tb.sv in Verilator and drives a swap
# into a shift after resets of 7 and 8 cycles: the check must stay quiet after
# 7 (as after the random lows of the reset spine) and fire after 8. Fails when
# Verilator is missing, the build fails or either run does otherwise.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/sim/arming_check}
say() { echo "arming_check: $*"; }
command -v verilator > /dev/null || { say "FAIL verilator not found"; exit 1; }
rm -rf "$build"
mkdir -p "$build"
# The kit's clock gate, as a latch and an AND, for the accumulator's shadow clock
cat > "$build/icg.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module attn_tile_accumulator_check_tb -Mdir "$build/obj" -o Vcheck \
    rtl/attn_pkg.sv rtl/attn_tile_pkg.sv rtl/attn_clock_gate.sv rtl/attn_tile_booth.sv \
    rtl/attn_tile_accumulator.sv "$build/icg.sv" tb/attn_tile_accumulator_check_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  say "FAIL the bench did not build"
  exit 1
fi
status=0
"$build/obj/Vcheck" +reset=7 > "$build/reset7.log" 2>&1 || true
if grep -q "check quiet after a reset of 7 cycles" "$build/reset7.log" && ! grep -qi "assertion failed" "$build/reset7.log"; then
  say "reset of 7 cycles: check quiet, as it must be"
else
  cat "$build/reset7.log"
  say "FAIL reset of 7 cycles: the check fired or the run did not end"
  status=1
fi
"$build/obj/Vcheck" +reset=8 > "$build/reset8.log" 2>&1 || true
if grep -q "attn_tile_accumulator.sv:[0-9]*: Assertion failed" "$build/reset8.log"; then
  say "reset of 8 cycles: check fired, as it must"
else
  cat "$build/reset8.log"
  say "FAIL reset of 8 cycles: the check did not fire"
  status=1
fi
[ $status -eq 0 ] && say "PASS" || say "FAIL"
exit $status
