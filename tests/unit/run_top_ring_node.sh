#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_top/ring}
seeds=${SEEDS:-1 2 3}
mkdir -p "$build"

# BUILD
node_rtl="$root/rtl/common/reset_sync.sv $root/rtl/common/sync_2ff.sv $root/rtl/top/top_ring_node.sv
  $root/rtl/top/top_registers.sv"
for bench in top_ring_node_tb top_ring_reset_tb; do
  extra=""
  [ "$bench" = top_ring_reset_tb ] && extra="$root/tests/unit/top_ring_system.sv"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --assert \
    --top-module $bench -Mdir "$build/$bench" -o $bench $node_rtl $extra "$root/tests/unit/$bench.sv" \
    > "$build/$bench.build.log" 2>&1 || { cat "$build/$bench.build.log"; echo "FAIL $bench: the bench did not build"; exit 1; }
done

# RUN
status=0
for bench in top_ring_node_tb top_ring_reset_tb; do
  for seed in $seeds; do
    log="$build/${bench}_$seed.log"
    "$build/$bench/$bench" +seed="$seed" > "$log" 2>&1 || true
    grep "^ERROR " "$log" | head -n 6 || true
    grep -E "^(ERROR:|PASS|FAIL|checks)|%Error" "$log" || true
    if ! grep -q "^PASS $bench seed $seed" "$log" || grep -q -e "^FAIL" -e "%Error" "$log"; then
      status=1
    fi
  done
done
exit $status
