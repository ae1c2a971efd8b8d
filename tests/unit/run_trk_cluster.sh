#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/partition/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
python3 "$root/tests/unit/cluster_vectors.py" "$build/vectors"
cat > "$build/kit_models.vlt" <<VLT
\`verilator_config
lint_off -file "$PDK_ROOT/*"
VLT
cluster_rtl=""
for unit in trk_cluster loop_filter dump_writer dump_port slot_table_port result_skid cluster_ring_node \
  cluster_register_map; do
  cluster_rtl="$cluster_rtl $root/rtl/cluster/$unit.sv"
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --assert \
  --top-module trk_cluster_tb -Mdir "$build/obj" -o trk_cluster_tb \
  "$build/kit_models.vlt" "$root"/rtl/common/sync_2ff.sv "$root"/rtl/common/sram_sp_256x64.sv \
  "$root"/rtl/common/sram_tp_256x32.sv "$root"/rtl/common/prefix_adder.sv $cluster_rtl \
  "$root/tests/unit/channel_stand_in.sv" "$root/tests/unit/trk_cluster_tb.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/trk_cluster_tb" +vectors="$build/vectors" | tee "$build/sim.log"
grep -q "^PASS" "$build/sim.log" && ! grep -q -e "^FAIL" -e "%Error" "$build/sim.log"
