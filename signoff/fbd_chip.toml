# fbd_chip sign-off, as implemented by the flow in flow/

include = "signoff/fbd_chip.limits.toml"
design = "design.json"
name = "fbd_chip$variant"
patience = 4

# Power and IR drop are judged in one mode a run. The whole run takes the
# functional power workload, and shift gets a second run of those two checks:
#   signoff run signoff/fbd_chip.toml --only power,ir \
#     -D variant=-shift -D power_mode=shift -D power_run=test=shift
# The functional power test is given by its plusargs, because the bench
# already has the twelve runs that the design check allows.
[vars]
variant = ""
power_mode = "func"
power_run = "+test=power"
flow_variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/fbd_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fbd_chip/$flow_variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fbd_chip/$flow_variant/6_final.gds"

# DRC decks
# The kit's extra rules are left out, as a release of this size leaves them
# out. On a trial GDS of this die their part had not ended after 3.6 hours.
[decks]
extra_rules = false

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# corners, with the pad library of each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# tester's shift edges at the clk_core pin
# The scan ports are timed against virtual clocks with the group clocks'
# edges, so that their budgets count from the pin. They carry the group
# clocks' period and uncertainty.
[[timing.clock]]
name = ["clk_shift0_pin", "clk_shift1_pin", "clk_shift2_pin", "clk_shift3_pin"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# board load on the pads
[[timing.macro_pin]]
name = [
  "u_pad_host_ready/pad", "u_pad_host_irq/pad", "u_pad_host_clk/pad",
  "g_sdram_dq*.u_pad/pad", "g_sdram_a*.u_pad/pad", "g_sdram_ba*.u_pad/pad", "u_pad_sdram_*/pad",
  "g_video_*.u_pad/pad", "u_pad_video_*/pad",
]
reason = "the 8 pF board load exceeds the pad's Liberty capacitance and transition limits, but not its delay tables"

# SDRAM launch registers
# The SDRAM outputs and the DQ output enables leave from registers at their
# pads on the falling edge of clk_mem, and are timed at the pins against
# sdram_clk, which the same gate's tree forwards through the delay line (the
# specification's SDRAM lag). They therefore stand apart from clk_mem's mean
# arrival by design: the input pad passes the falling edge 0.76 ns later
# than a rising one at the slow corner, and their subtree runs along the
# west pad street. On pass-13 they were 1.1 to 1.6 ns after that mean
# (0.5 ns allowed); their output setup and hold at the pins are judged by
# slack like every other port path.
[[timing.offset]]
name = ["u_core.u_sdram_phy.sdram_*", "u_core.u_sdram_phy.g_dq_oe*"]
reason = "falling-edge SDRAM launch registers at their pads, timed at the pins against the forwarded sdram_clk rather than from clk_mem's mean arrival"

# tester load in capture
# The specification's limits give capture no port entry. The pins carry the
# board's load there as in the other modes. The DQ drivers are off in test
# mode, and the SDC's output delay of 0 on the test clock only bounds ports
# that no path reaches.
[[timing.port]]
name = ["sdram_dq*"]
modes = ["capture"]
output_ns = [0.0, 0.0]
load_ff = 8000

[[timing.port]]
name = ["video_*"]
modes = ["capture"]
load_ff = 8000

# scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan flops and their chains are added after synthesis, and the RTL has only the test pins and the scan-out muxes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a chain passes from one gated clock to another"

# power, fed at the core supply pads
# Each point lies on the core ring opposite the centre of one of the five
# VDD or five VSS pads around the 2,721.6 um core. The two lists are
# written by scripts/ir_sources.py from the floorplan database, and must be
# written again whenever the pad ring moves.
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["TopMetal1", 3144.72, 1567.00],  # u_pad_vdd_east0
  ["TopMetal2", 1048.00, 3144.72],  # u_pad_vdd_north0
  ["TopMetal2", 2968.00, 3144.72],  # u_pad_vdd_north1
  ["TopMetal2", 2035.00, 363.12],  # u_pad_vdd_south0
  ["TopMetal1", 363.12, 1816.00],  # u_pad_vdd_west0
]
sources.VSS = [
  ["TopMetal1", 3129.72, 2386.00],  # u_pad_vss_east0
  ["TopMetal2", 2328.00, 3129.72],  # u_pad_vss_north0
  ["TopMetal2", 2854.00, 378.12],  # u_pad_vss_south0
  ["TopMetal1", 378.12, 1176.00],  # u_pad_vss_west0
  ["TopMetal1", 378.12, 3096.00],  # u_pad_vss_west1
]

# resets
# The shift SDC holds rst_n high, as the tester does, so shift has no reset
# crossing and needs no entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted at once and released through a synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_sync_core.sync_out", "u_core.u_clock_reset.u_sync_host.sync_out"]
modes = ["func"]
reason = "the core and host domain resets also empty the far side of the command queue, whose side resets are released through their own synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.mem_hold", "u_core.u_clock_reset.pix_hold"]
reason = "soft-reset levels from the parser, held for 15 core cycles and registered, into the memory and pixel reset synchronisers"

# Gray-coded FIFO pointers
# Synthesis keeps one flop for the top bit of a Gray pointer and of its
# binary count, which are equal, under either name (pass-4 kept
# write_pointer[8] in the command queue, pass-7 write_gray[8]), so each
# pointer is named with a wildcard that takes both.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cmd_queue.write_*", "u_core.u_cmd_queue.issue_*"]
reason = "command queue pointers, Gray-coded, between clk_host and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mem_bridge.u_*_fifo.write_gray", "u_core.u_mem_bridge.u_*_fifo.read_gray"]
reason = "request, write-back and refill FIFO pointers, Gray-coded, between clk_core and clk_mem"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_scanout_fifo.write_*", "u_core.u_scanout_fifo.read_*"]
reason = "scanout FIFO pointers, Gray-coded, between clk_mem and clk_pix"

# FIFO reset handshakes
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_mem_bridge.u_link.a_request", "u_core.u_mem_bridge.u_link.a_running", "u_core.u_mem_bridge.u_link.b_ack",
  "u_core.u_scanout_fifo.u_link.a_request", "u_core.u_scanout_fifo.u_link.a_running", "u_core.u_scanout_fifo.u_link.b_ack",
]
reason = "reset handshake levels of the bridge and scanout FIFOs, each changing once a step of the handshake"

# events
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cmd_parser.irq_toggle", "u_core.u_host_if.irq_ack_toggle"]
reason = "interrupt request and acknowledge levels between the parser (clk_core) and the host interface (clk_host)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_video_timing.vblank_toggle"]
reason = "toggle at the start of vertical blanking, into the parser (clk_core) and scan_fetch (clk_mem)"

# SDRAM read data
# The DQ pins are timed against the returned sdram_clk by their input delays,
# so this is no crossing. The checker takes them as asynchronous only because
# the functional SDC cuts their scan-in paths to the chain heads.
[[crossing]]
scheme = "other"
from = ["sdram_dq"]
to = ["u_core.u_sdram_phy.captured"]
modes = ["func"]
reason = "SDRAM read data, captured on the returned sdram_clk and timed against it by the DQ input delays; the pins count as asynchronous only because the functional SDC cuts their scan-in paths"

# primary inputs in capture
[[crossing]]
scheme = "static"
from = ["host_data", "host_valid", "sdram_dq"]
to = ["u_core.u_host_if.byte_data", "u_core.u_host_if.byte_valid", "u_core.u_sdram_phy.captured"]
modes = ["capture"]
reason = "the tester changes the host bus and DQ pins only while the clock is stopped, a group period clear of the capture edges, and the capture SDC bounds them by one group period"

# FIFO words
[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_mem_bridge.u_request_fifo.g_entry*.entry_data",
  "u_core.u_mem_bridge.u_wdata_fifo.g_entry*.entry_data",
  "u_core.u_mem_bridge.u_refill_fifo.g_entry*.entry_data",
]
reason = "bridge FIFO entries, read only once the synchronised write pointer has passed them"

# configuration
[[crossing]]
scheme = "static"
from = ["u_core.u_cmd_parser.cfg_*"]
reason = "the parser writes SCAN_BASE and the video timing registers only while it holds the pixel domain in reset, which through the scanout FIFO handshake also stops scan_fetch, and they stay unchanged after"
