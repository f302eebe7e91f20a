#!/usr/bin/env bash
# Scan shift simulation of a stitched database's netlist (Icarus, kit cell models)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "${1:?usage: check_scan_shift.sh DATABASE STITCH_REPORT [WORK_DIR]}")
report=$(realpath "${2:?usage: check_scan_shift.sh DATABASE STITCH_REPORT [WORK_DIR]}")
work=${3:-$root/build/scan_shift}
mkdir -p "$work"
work=$(realpath "$work")

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# netlist
cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {bondpad_70x70} $work/netlist.v
EOF
openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { cat "$work/write_netlist.log"; exit 1; }

# chain lengths, clock gates and flops
openroad -python -exit "$root/scripts/scan_shift_bench.py" --odb "$database" --report "$report" \
  --out "$work" > "$work/bench.log" 2>&1 || { cat "$work/bench.log"; exit 1; }
grep scan_shift_bench "$work/bench.log"

# Icarus runs the kit's models with zero delay, so a flop behind more clock
# buffers than its neighbour takes the neighbour's new Q. A 10 ps delay on
# every Q keeps the shift honest.
sed -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.01 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"

# compile and run
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/scan.vvp" -I "$work" \
  "$root/tests/scan/fbd_scan_tb.sv" "$work/netlist.v" \
  "$work/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" "$pads/sg13g2_io.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry" "$work/compile.log"; exit 1; }
vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1 || true
grep -E "error|scan shift" "$work/sim.log" | head -40
echo "scan shift: $(( $(date +%s) - start )) s to compile and run"

grep -q "^scan shift PASS" "$work/sim.log"
