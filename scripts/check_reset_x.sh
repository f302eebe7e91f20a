#!/usr/bin/env bash
# Four-state reset simulation of fbd_chip in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/reset_x}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/reset.vvp" -s fbd_reset_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  $srams $rtl tests/reset/fbd_reset_tb.sv > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; echo "RESET CHECK FAIL: does not compile"; exit 1; }

timeout 600 vvp -n "$out/reset.vvp" > "$out/run.log" 2>&1 || true
tail -n 15 "$out/run.log"
grep -q "^RESET CHECK PASS" "$out/run.log"
