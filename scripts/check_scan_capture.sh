#!/usr/bin/env bash
# Scan capture simulation of a stitched database's netlist, against a zero-delay run of the same netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: check_scan_capture.sh DATABASE STITCH_REPORT [WORK_DIR]"
database=$(realpath "${1:?$usage}")
report=$(realpath "${2:?$usage}")
work=${3:-$root/build/scan_capture}
mkdir -p "$work"
work=$(realpath "$work")

extra=${CAPTURE_PLUSARGS:-}
runs=${CAPTURE_RUNS:-forced functional}
if [ -z "${runs// /}" ]; then
  echo "check_scan_capture: CAPTURE_RUNS names no run"
  exit 1
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# netlist, unless CAPTURE_NETLIST names an edited copy of it
if [ -n "${CAPTURE_NETLIST:-}" ]; then
  cp "$CAPTURE_NETLIST" "$work/netlist.v"
else
  cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {bondpad_70x70} $work/netlist.v
EOF
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { cat "$work/write_netlist.log"; exit 1; }
fi

# scan_en delay
# The tester's run delays scan_en at the pin by its latest arrival at the
# slow corner, in place of its pad and tree, so that a change inside the
# quiet time also shows in the captured data. The wires are estimated from
# placement. SCAN_EN_DELAY_NS takes the place of the estimate.
scan_en_delay=${SCAN_EN_DELAY_NS:-}
if [ -z "$scan_en_delay" ]; then
  cat > "$work/scan_en_delay.tcl" <<EOF
set platform \$::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams \$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty \$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty \$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty \$srams/\${macro}_slow_1p08V_125C.lib
}
read_db $database
source $root/flow/set_rc.tcl
estimate_parasitics -placement
report_checks -from [get_ports scan_en] -unconstrained -path_delay max -group_path_count 1
EOF
  openroad -threads 1 -exit "$work/scan_en_delay.tcl" > "$work/scan_en_delay.log" 2>&1 \
    || { cat "$work/scan_en_delay.log"; exit 1; }
  scan_en_delay=$(awk '/data arrival time/ {print $1; exit}' "$work/scan_en_delay.log")
  if [ -z "$scan_en_delay" ]; then
    echo "check_scan_capture: no scan_en arrival in $work/scan_en_delay.log"
    exit 1
  fi
fi
echo "check_scan_capture: scan_en delayed by $scan_en_delay ns from its pin to every load"

# chain order, groups and clock gates
openroad -python -exit "$root/scripts/scan_capture_bench.py" --odb "$database" --report "$report" \
  --out "$work" > "$work/bench.log" 2>&1 || { cat "$work/bench.log"; exit 1; }
grep scan_capture_bench "$work/bench.log"

# cell models
# The tester's run takes the kit's models with 10 ps on every Q, as the
# shift check does. The zero-delay run replaces the kit's flops with
# registers that sample after the clocks settle.
sed -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.01 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_q_delay.v"
awk '/^module (sg13g2_sdfrbpq_[12]|sg13g2_dfrbpq_[12]) /{skip = 1} !skip {print} /^endmodule/{skip = 0}' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_no_flops.v"
if grep -q "^module sg13g2_s\?dfrbpq_" "$work/sg13g2_stdcell_no_flops.v"; then
  echo "check_scan_capture: the kit's flop models were not taken out"
  exit 1
fi

# compile both runs
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/capture.vvp" -I "$work" \
  "$root/tests/scan/fbd_capture_tb.sv" "$work/netlist.v" \
  "$work/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" "$pads/sg13g2_io.v" "${sram_models[@]}" \
  > "$work/compile.log" 2>&1 &
tester=$!
iverilog -g2012 -DFUNCTIONAL -DZERO_DELAY -o "$work/reference.vvp" -I "$work" \
  "$root/tests/scan/fbd_capture_tb.sv" "$work/netlist.v" "$root/tests/scan/zero_delay_flops.v" \
  "$work/sg13g2_stdcell_no_flops.v" "$cells/sg13g2_udp.v" "$pads/sg13g2_io.v" "${sram_models[@]}" \
  > "$work/compile_reference.log" 2>&1 &
reference=$!
wait $tester || { grep -v "sorry" "$work/compile.log"; exit 1; }
wait $reference || { grep -v "sorry" "$work/compile_reference.log"; exit 1; }

# One pair of runs has every functional enable forced to 1 and the other
# the enables as captured. Each tester run is compared with its own
# zero-delay run.
run_pair() {
  local name=$1 enables
  case $name in
    forced) enables="" ;;
    functional) enables=+free_enables ;;
    *) echo "scan capture FAIL: no run named $name"; return 1 ;;
  esac
  vvp -n "$work/reference.vvp" +captured="$work/$name.expected" $enables > "$work/$name.reference.log" 2>&1 || true
  if ! grep -q "^scan capture reference:" "$work/$name.reference.log"; then
    grep -E "error|FAIL" "$work/$name.reference.log" | head -20
    echo "scan capture FAIL: zero-delay run $name did not finish"
    return 1
  fi
  vvp -n "$work/capture.vvp" +expected="$work/$name.expected" +scan_en_delay_ns="$scan_en_delay" $enables $extra \
    > "$work/$name.log" 2>&1 || true
  grep -E "error|scan capture" "$work/$name.log" | head -40
  grep -q "^scan capture PASS" "$work/$name.log"
}
status=0
pids=()
for name in $runs; do
  run_pair "$name" > "$work/$name.summary" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for name in $runs; do
  echo "== $name enables"
  cat "$work/$name.summary"
done
echo "scan capture: $(( $(date +%s) - start )) s to compile and run"
exit $status
