#!/usr/bin/env bash
# Four-state reset simulation of the synthesised fbd_chip netlist in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/ihp-sg13g2/fbd_chip/base/1_2_yosys.v}
out=${2:-build/reset_x}
mkdir -p "$out"
[ -s "$netlist" ] || { echo "RESET CHECK FAIL: no netlist at $netlist"; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/reset.vvp" -s fbd_reset_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  $srams "$netlist" tests/reset/fbd_reset_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; echo "RESET CHECK FAIL: does not compile"; exit 1; }

status=0
timeout 1200 vvp -n "$out/reset.vvp" > "$out/run.log" 2>&1 || status=$?
tail -n 15 "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "RESET CHECK FAIL: vvp exited with $status (124 is the 20-minute time-out)"
  exit 1
fi
grep -q "^RESET CHECK PASS" "$out/run.log"
