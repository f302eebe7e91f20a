# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip release 1.0 after its eco stage: bank column west with its channels, queue and palette north, scanout FIFO east below the keep-out with the blocked strip above it, tag store south, pad ring around](doc/layout.png)

*Cells and macros of release 1.0 after its eco stage (`runs/release-1.0.rst`).*

The design is **not signed off**. Release 1.0 is commit 470dfc0, built from one clean clone and
an empty build folder by `make -j2 signoff SIGNOFF_FLAGS=--record` (`runs/release-1.0.rst`).
`signoff run signoff/fbd_chip.toml --release` on its database ends with **SIGNOFF FAIL**: 22
checks pass, LVS, DRC, routing, crossings, IR, gatesim and mutants among them; antenna (one
net), parasitics (one net), slack, clocks, electrical, constrained (the `sdram_clk` 'tool:'
rows), goals (palette) and record fail. Antenna and parasitics have no earlier pending row, so
the plain sign-off run is a FAIL as well. The figures below are from that run, at 470dfc0.

The RTL last changed at a4357dd and e14c21b (clock-gate enables, capture-mode clock gates, the DQ
output enable a cycle ahead). Later commits change the flow, constraints, tests and sign-off
configuration only. The core stays a 2,721.6 um square. Flow fixes made after release 1.0, each
tried on its databases but not yet in a full pass, are listed under Open.

## Targets and results

Figures name the run that made them and its commit; `runs/README.rst` gives each run's record.
"Sign-off" means the sign-off command on the eco variant of release 1.0 (the routed database
after the eco stage), with the command's extraction and corners; "stage timing" is the flow's
own extraction read one corner a session (`flow/report_timing.tcl`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -0.630 ns (135 endpoints, TNS -48.66), every one a tile-cache bank's read data; met at the typical (+0.247 ns) and fast (+0.156 ns) corners; stage timing -1.43 ns routed, -0.85 and -0.63 ns after eco rounds 1 and 2 | release 1.0, 470dfc0 |
| clk_mem 100 MHz | slack >= 0 | no clk_mem register path among the misses; read return met after the tree (transfer +0.77 ns at the slow corner with nine delay cells) | release 1.0, 470dfc0 |
| Hold, every corner | slack >= 0, 50 ps uncertainty | functional met at every corner (+0.010 ns fast); shift -1.14 ns at the slow corner at one pin (read_data[14]'s scan input), met at the others; capture -0.060 ns fast and -0.002 ns typical at three clock-gate enables (pass-14: -3.40 ns) | release 1.0, 470dfc0 |
| SDRAM outputs | lag 0.85 to 5.2 ns at both corners | setup and hold met at every corner | release 1.0, 470dfc0 |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | setup met (+3.16 ns); hold missed at one pin at the slow corner (above) | release 1.0, 470dfc0 |
| Capture mode, 40 MHz test clock, groups at 100 ns | setup and hold met | setup met (+5.64 ns); hold above | release 1.0, 470dfc0 |
| Global routing | no overflow | 0, 12.40 m of wire | release 1.0, 470dfc0 |
| Detailed routing | no violation | 0 after the route stage and after each eco round; the sign-off routing check passes every item | release 1.0, 470dfc0 |
| Antennas | none | 1 net (net40321, Metal4 ratio 222.82 against 200) | release 1.0, 470dfc0 |
| Parasitics | every net extracted | 1 net with partial parasitics (net40715), while LVS and routing pass | release 1.0, 470dfc0 |
| Slew, capacitance, fanout | within limits | 197 slew pins at the slow corner (bond pads of board nets among them), 98 typical, 18 fast; 63 capacitance pins at the banks' read data (worst 270 fF against 64); no fanout item | release 1.0, 470dfc0 |
| Clock quality | typical-corner clock-pin slew <= 150 ps; port registers within their bound of the mean | clock-pin slew passes (worst 125 ps); clk_mem port skew passes; shift port skew 1.70 ns at clk_shift0 against 1.2 (one register) | release 1.0, 470dfc0 |
| Static IR drop, functional workload | 1.6% | 0.50% on VDD, 0.59% on VSS, at 529.0 mW (395.5 mW in the pads) | release 1.0, 470dfc0 |
| Static IR drop, shift workload | 1.6% (2% at 1.25 times peak) | 0.30% (shift-power variant), 165.7 mW with the pads, 92.2 mW of it in the pads | release 1.0, 470dfc0 |
| DRC, LVS | clean | DRC: no marker (1,307 Pad.fR markers where bond pads meet their I/O cells lie inside black boxes and are not counted); LVS clean (28 of 28 items) | release 1.0, 470dfc0 |
| Scan chains | 16, balanced within 5% | 16 chains of 1,218 or 1,219 flops, 19,502 of 19,502 scan flops on them | release 1.0, 470dfc0 |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 19,634 bits, 0 data errors, 0 clock errors (`scripts/check_scan_shift.sh`) | release 1.0, 470dfc0 |
| Scan capture | each group clock once, every bit as a zero-delay capture | 19,502 bits, 0 data, clock or sequence errors, with forced and with functional enables (`scripts/check_scan_capture.sh`) | release 1.0, 470dfc0 |
| Scan enable and clock-gate constants | every scan flop and gate at its mode's value | 16 of 16 items (`scripts/check_scan_enable.tcl`) | release 1.0, 470dfc0 |
| Four-state reset | no unknown control output after reset | 0 of 2,200 samples unknown (`scripts/check_reset_x.sh`) | release 1.0, 470dfc0 |
| Hold buffers | under 10% of cell area | 1.84% (2,966 cells, 48,397 of 2,627,015 um2) | release 1.0, 470dfc0 |
| Core | square, 53% utilisation | 2,721.6 um; 55.74%, over the target | release 1.0, 470dfc0 |
| Pads | 22 to 24 a side, sides as planned | 22 / 24 / 24 / 22 (north, east, south, west), all on their sides | release 1.0, 470dfc0 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5 (`scripts/check_floorplan.py`) | release 1.0, 470dfc0 |
| Fill throughput | 8.0 core cycles a tile | 7.999 | release 1.0, 470dfc0 |
| Copy throughput, sources hitting | 8.0 | 6.343 | release 1.0, 470dfc0 |
| Palette throughput, 8 runs | 8.0 | 8.114 (8.048 in core cycles; open) | release 1.0, 470dfc0 |
| Transform throughput | 48.0 at 4 lanes | 47.996 | release 1.0, 470dfc0 |
| Cells | estimate 30,000; size check 90,000 | size check passed (74,064 logic cells after synthesis) | release 1.0, 470dfc0 |
| Mutants | all modules 85%, control logic 70% | 93.3% and 80%; six survivors, for which no pin-level test was found (`runs/bench-3.rst`) | release 1.0, 470dfc0 |

## Status

Closed: the full RTL of every unit, the reference model, the Murphi models of the cache protocol,
and a self-checking testbench whose 17 runs pass on the RTL and on the final netlist; coverage
passes, all in CI. The flow builds the pad ring with a bond pad on every pad, the macro
floorplan, the power grid, scan replacement and stitching in four shift groups, placement with
a second placement after design repair, timing repair, the clock trees with clock gates moved
toward their registers' paths, SRAM ports, forwarded clocks, the SDRAM read return and the
forwarded-clock output paths balanced or repaired on the built tree, shift-mode and capture-mode
hold repair, a global route without overflow, a detailed route without violation, two eco rounds
(antennas, design, hold and setup repair, a route of the changed nets), the final netlist and
SPEF, a GDS with seal ring and fill, and the hand-off views of `make handoff` (on release 1.0 it
stopped at the Liberty models on the net without parasitics, see Open). On release 1.0 the
sign-off command passes lock, design, size, bench, structure, equiv, crossings, coverage,
placement, corners, power, grid, IR (both workloads), exceptions, sdc, rtl, DRC, LVS, routing,
macros, gatesim and mutants, and the project's floorplan (but utilisation), hold-share, scan
shift, scan capture, scan-enable and four-state reset checks pass. Capture hold, which missed by
3.40 ns on pass-14, now misses by 0.06 ns.

Open (each is a row of `signoff/pending` with its figure):
- Setup misses by 0.630 ns at the slow corner, every miss a bank's read data (`A_DOUT` to
  `rdata`), where the bank's clock stands behind the delay cells that the tree stage gave it for
  its inputs. `flow/sram_balance.tcl` (e41c921) moves those cells on the extracted wires in each
  eco round; on a copy of release 1.0's routed database it took round 2 from TNS -48.66 to
  -20.50 ns (`runs/trials-15.rst`). It is not yet in a full pass.
- Shift hold misses by 1.14 ns at the slow corner at read_data[14]'s scan input, fed by a lockup
  latch while read_data's clock stands behind the read return's nine delay cells; the shift-hold
  step reads only the fast corner. Capture hold misses by 0.06 ns at three clock-gate enables.
- One antenna net after the last eco round's two antenna passes (73c0b48 allows four, not yet
  run), and one net with partial parasitics whose cause was not found (net40715, driven by
  fanout40716). The same net stopped `make handoff` at the first Liberty model, after the GDS,
  LEF and netlists were built.
- Electrical: 197 slew pins at the slow corner, the bond pads of the board-facing pads among
  them, which carry the pad's edge into the 8 pF board load (the check takes only macro and pad
  pins as exceptions); 63 capacitance pins at the banks' read data. Shift port skew at one
  chain head (1.70 ns against 1.2).
- Utilisation is 55.74% against 53% +- 1.
- The palette figure is 8.114 against 8.0 (8.048 in core cycles): `palette_dec`'s row reader
  waits a cycle in two tiles of the long burst.
- The `sdram_clk` rows of the constrained check stay 'tool:' (signoff 1.6d): OpenSTA gives a
  generated clock on the bidirectional port no latency, so the clock stands on the pad pin.
  Retried on release 1.0 with the clock on the port: the constrained items pass, but DQ output
  setup reads -9.78 ns and read_data hold -5.12 ns. The flow's own timing from the pad pin
  stands in for those paths.
- Six mutants survive; `runs/bench-3.rst` gives the reason for each and the streams searched.
  No pin-level test was found, and none of the six was proved equivalent.
- `flow/output_hold.tcl` (36ba65c) adds output-hold margin at the slow corner for the DQ output
  enables; tried on release 1.0's tree database only. The Liberty models of the hand-off lack
  arcs for the forwarded-clock interfaces.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur
(for `make model`, installed from Debian by the model's Makefile when missing). The IHP SG13G2
PDK is read from `$PDK_ROOT` and never copied into the repository.

The test command is `bash .ci/run`, which runs `make ci`: the bench, its mutants and its coverage
through `signoff`, the flow through global placement, `signoff run --early` on that database, the
floorplan and scan target check and the four-state reset check. On this machine `make ci
NUM_CORES=3`, the command that `.ci/run` calls, passed in 10.6 minutes from a fresh clone at
2407bbc with an empty HOME.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages; a stage reruns when the content of its inputs changes |
| `make cts`, `grt`, `route`, `final`, `gds`, `eco` | back-end stages, on the same rule |
| `make timing-place`, `timing-cts`, `timing-grt`, `timing-final` | timing of a stage's database, one corner a session, both modes |
| `make signoff` | the sign-off run on the eco variant's database, its shift-power variant and the project's own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make bench`, `mutants`, `early` | `signoff` groups, each in its own folder under `build/signoff/` |
| `make check-floorplan`, `check-reset`, `check-scan-enable`, `check-scan`, `check-capture` | the project's own checks (`scripts/`) |
| `make check-selftest` | each of those checks on broken copies of a routed database, a netlist and the SDC, where each must fail (`tests/checks/`) |
| `make model` | Murphi models of the cache protocol (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | chip-level testbench |
| `tests/cases/` | command streams and expected SDRAM contents, with their generator |
| `model/` | Python reference model, Murphi cache models |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan script |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, cache protocol, design review |
| `runs/` | the run table and a record of each run that decided something |
