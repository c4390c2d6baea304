#!/usr/bin/env bash
# Configuration handshake after power-up
set -euo pipefail
cd "$(dirname "$0")/.."
build=${1:-build/sim/config_power_up}
say() { echo "config_power_up: $*"; }
start=$SECONDS
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { say "FAIL $tool not found"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"

# Build the node, the receiver and the top's reset synchronisers with the bench
say "building in $build"
if ! iverilog -g2012 -s attn_config_power_up_tb -o "$build/power_up.vvp" \
    rtl/attn_pkg.sv rtl/attn_center_pkg.sv rtl/attn_sync.sv rtl/attn_reset_pipeline.sv \
    rtl/attn_ring_node.sv rtl/attn_config_receiver.sv tb/attn_config_power_up_tb.sv > "$build/build.log" 2>&1 \
    || grep -q ': error:' "$build/build.log"; then
  grep -v ': sorry:' "$build/build.log" | tail -n 20
  say "FAIL the bench did not build"
  exit 1
fi

# Run one clock with the short and then the long core reset
run_clock() {
  local clock=$1
  local reset
  local status
  for reset in short long; do
    status=0
    if [ $reset = long ]; then
      timeout 300 vvp -n "$build/power_up.vvp" +clk=$clock +long_reset > "$build/run_${clock}_$reset.log" 2>&1 || status=$?
    else
      timeout 300 vvp -n "$build/power_up.vvp" +clk=$clock > "$build/run_${clock}_$reset.log" 2>&1 || status=$?
    fi
    echo $status > "$build/run_${clock}_$reset.status"
  done
}

# Start the three clocks side by side, one core each
declare -A job
for clock in 10 3.3 0.941; do
  say "running clk $clock ns with the short and the long core reset"
  run_clock $clock &
  job[$clock]=$!
done

# Report each run and hold it to its own verdict
failed=0
for clock in 10 3.3 0.941; do
  wait "${job[$clock]}" || true
  for reset in short long; do
    log="$build/run_${clock}_$reset.log"
    grep '^config_power_up:' "$log" | grep -v '^config_power_up: \(PASS$\|FAIL, \)' || true
    status=$(cat "$build/run_${clock}_$reset.status" 2> /dev/null || echo missing)
    if [ "$status" = 0 ] && grep -qx 'config_power_up: PASS' "$log" && ! grep -q '^config_power_up: FAIL' "$log"; then
      say "clk $clock ns, $reset core reset: run passed"
    else
      verdict=$(grep '^config_power_up: FAIL, ' "$log" | tail -n 1 | sed 's/^config_power_up: FAIL, //' || true)
      say "clk $clock ns, $reset core reset: run failed, ${verdict:-no verdict}, vvp exit status $status (log $log)"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  say "FAIL ($((SECONDS - start)) s)"
  exit 1
fi
say "PASS ($((SECONDS - start)) s)"
