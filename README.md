# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip after the eco stage of pass-13: bank column west with its channels, queue and palette north, scanout FIFO east below the keep-out with the blocked strip above it, tag store south, pad ring around](doc/layout.png)

*Cells and macros of pass-13 after its eco stage (`runs/pass-13.rst`).*

The design is **not signed off**. The latest full pass is pass-13 (`runs/pass-13.rst`): one
build folder, empty at the start, built by `make eco` (the flow of 3a8de08; synthesis to
placement were made by the same make at 593fdde from identical inputs) and signed off by
`make -j2 signoff SIGNOFF_FLAGS=--record` at f431884, which rebuilt nothing. It ends with
**SIGNOFF FAIL**: 22 checks passed, LVS among them; drc failed only on a stale pending row (the
DRC is clean, the row is removed since); antenna, slack, clocks, constrained and goals are open
on pending rows; electrical stopped on a configuration entry added for that run, which came out
again (471794b), and was run once more on its own (see Open). The figures below are from that
run.

The RTL last changed at a4357dd (clock-gate enables from registers or data enables, the raster
configuration copied into clk_pix) and e14c21b (capture-mode clock gates, SRAMs inert in test
mode, the DQ output enable a cycle ahead), both made for the closure work after the sign-off
reports of pass-9. Later commits change the flow, constraints, tests and sign-off configuration
only. The core stays a 2,721.6 um square; pass-13's eco variant reads 55.41% utilisation, over
the 53% +- 1 target (see Open).

## Targets and results

Figures name the run that made them and its commit; `runs/README.rst` gives each run's record. "Sign-off" means
the sign-off command on the eco variant of the run named (the routed database after the eco
stage), with the command's extraction and corners; "stage timing" is the flow's own extraction
read one corner a session (`flow/report_timing.tcl`). "not yet" means the step that measures it
has not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -0.455 ns at sign-off (the lookup's access_write to bank 0's A_ADDR[0] across the die; 8 endpoints, TNS -1.17); stage timing -0.39 ns after the tree, -1.44 ns at global route, -1.23 ns routed, -0.75 and -0.46 ns after eco rounds 1 and 2 | pass-13, f431884 |
| clk_mem 100 MHz | slack >= 0 | no clk_mem register path among the sign-off misses; read return met after the tree (transfer +0.68 ns at the slow corner, DQ capture setup +3.48 ns and hold +1.23 ns at the fast corner) | pass-13, f431884 |
| Hold, every corner | slack >= 0, 50 ps uncertainty | met in every mode at every corner: functional +0.032 ns, shift +0.057 ns, capture +0.034 ns at the fast corner | pass-13, f431884 |
| SDRAM outputs | lag 0.85 to 5.2 ns at both corners | setup -0.256 / -0.266 / -0.252 ns (slow / typical / fast; 12, 25 and 32 of 57 outputs, the falling-edge DQ data registers); hold met | pass-13, f431884 |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | met at every corner (setup +2.91 ns, hold +0.057 ns) | pass-13, f431884 |
| Capture mode, 40 MHz test clock, groups at 100 ns | setup and hold met | met at every corner (setup +7.74 ns, hold +0.034 ns) | pass-13, f431884 |
| Global routing | no overflow | 0, 12.36 m of wire | pass-13, f431884 |
| Detailed routing | no violation | 0 after the route stage and after each eco round; the sign-off routing check passes every item | pass-13, f431884 |
| Antennas | none | 2 nets at sign-off (Metal2 ratios 322.99 and 349.44 at scan-data pins, against 200) | pass-13, f431884 |
| Slew, capacitance, fanout | within limits | 120 slew pins at the slow corner (62 of them bond pads on board nets), 48 capacitance pins (banks' read data, worst 92.9 fF against 64), 32 fanout pins (27 gated-subtree root buffers of the tree, up to 32 sinks against 8) | pass-13, electrical run on its own at 471794b |
| Clock quality | typical-corner clock-pin slew <= 150 ps; port registers within 0.5 ns of their mean | 71 clock pins over 150 ps (worst 668 ps); clk_mem port registers 1.57 ns from their mean at the slow corner; shift port skew up to 3.57 ns against 1.2 | pass-13, f431884 |
| Static IR drop, functional workload | 1.6% | 0.46% on VDD, 0.56% on VSS at sign-off, at 521.6 mW (395.4 mW in the pads) | pass-13, f431884 |
| Static IR drop, shift workload | 1.6% (2% at 1.25 times peak) | 0.27% on VDD, 0.31% on VSS at sign-off (shift-power variant), 164.1 mW with the pads, 92.2 mW of it in the pads | pass-13, f431884 |
| DRC, LVS | clean | DRC: no marker (1,307 Pad.fR markers where bond pads meet their I/O cells lie inside black boxes and are not counted); LVS clean (28 of 28 items) | pass-13, f431884 |
| Scan chains | 16, balanced within 5% | 16 chains of 1,218 or 1,219 flops, 19,502 of 19,502 scan flops on them | pass-13, f431884 |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 19,634 bits, 0 data errors, 0 clock errors (`scripts/check_scan_shift.sh`) | pass-13, f431884 |
| Scan capture | each group clock once, every bit as a zero-delay capture | 19,502 bits, 0 data, clock or sequence errors, with forced and with functional enables (`scripts/check_scan_capture.sh`) | pass-13, f431884 |
| Scan enable and clock-gate constants | every scan flop and gate at its mode's value | 16 of 16 items (`scripts/check_scan_enable.tcl`) | pass-13, f431884 |
| Hold buffers | under 10% of cell area | 1.91% (3,048 cells, 49,756 of 2,602,926 um2; the flow's own hold steps counted too) | pass-13, f431884 |
| Core | square, 53% utilisation | 2,721.6 um; 55.41% on the eco variant, over the target | pass-13, f431884 |
| Pads | 22 to 24 a side, sides as planned | 22 / 24 / 24 / 22 (north, east, south, west), all on their sides | pass-13, f431884 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5 (`scripts/check_floorplan.py`) | pass-13, f431884 |
| Fill throughput | 8.0 core cycles a tile | 7.999 | bench in the sign-off run, pass-13, f431884 |
| Copy throughput, sources hitting | 8.0 | 6.343 | bench in the sign-off run, pass-13, f431884 |
| Palette throughput, 8 runs | 8.0 | 8.114 (8.048 in core cycles; open) | bench in the sign-off run, pass-13, f431884 |
| Transform throughput | 48.0 at 4 lanes | 47.996 | bench in the sign-off run, pass-13, f431884 |
| Cells | estimate 30,000; size check 90,000 | size check passed at sign-off (74,142 logic cells after synthesis) | pass-13, f431884 |

## Status

Closed: the full RTL of every unit, the reference model, the Murphi models of the cache protocol,
and a self-checking testbench whose 17 runs pass on the RTL; the mutant draw catches 28 of 30
over all modules and 16 of 20 in control logic, and coverage passes, all in CI. The flow builds
the pad ring with a bond pad on every pad, the macro floorplan, the power grid, scan replacement
and stitching, placement with a second placement after design repair, timing repair, the clock
trees at 250 um between tree buffers with clock gates moved toward their registers' paths
(`flow/gate_balance.tcl`), SRAM ports, forwarded clocks, the SDRAM read return and the
forwarded-clock output paths balanced or repaired on the built tree, shift-mode and capture-mode
hold repair, a global route without overflow, a detailed route without violation, two eco rounds
(antennas, design, hold and setup repair, a route of the changed nets), the final netlist and
SPEF, and a GDS with seal ring and fill. On pass-13 the sign-off command passes lock, design,
size, bench, structure, equiv, crossings, coverage, placement, parasitics, corners, power,
gatesim, grid, exceptions, sdc, IR (both workloads), macros, rtl, mutants, routing and LVS; the
DRC finds nothing; hold is met in every mode at every corner, and shift and capture setup too.
The project's floorplan, hold-share, scan shift, scan capture, scan-enable and four-state reset
checks pass on pass-13's eco variant (utilisation aside, see below).

Open (each is a row of `signoff/pending` with its figure):
- Setup misses by 0.455 ns at the slow corner at 8 endpoints (TNS -1.17): the lookup's
  `access_write` to bank 0's address, a path across the die through four long-wire buffers. The
  eco rounds took it from -1.23 ns (routed) to -0.75 and -0.46 ns; a third round run by hand
  afterwards read -0.50 ns, so the rounds' sizing has stopped gaining on it
  (`runs/pass-13.rst`).
- The DQ outputs miss setup by 0.25 to 0.27 ns at every corner. Their data registers launch on
  the falling edge of clk_mem, which the clk_mem input pad passes 0.84 ns later than a rising
  edge at the slow corner, and their branch of the launch tree ends about 0.6 ns deeper than the
  leaf that feeds sdram_clk. The clocks check finds the same registers 1.57 ns from the mean of
  the clk_mem port registers; shift port skew reaches 3.57 ns (sdram_phy's read_data, clk_shift2),
  and 71 clock pins exceed 150 ps of slew at the typical corner (worst 668 ps).
- Two nets break the antenna ratio (Metal2, at scan-data pins). Electrical (run again on its
  own): 120 pins over the slew limit at the slow corner, 62 of them the bond pads of the
  board-facing pads, which carry the pad's edge into the 8 pF board load (an entry that listed
  them was refused, since the check takes only macro and pad pins); 48 pins over capacitance at
  the banks' read data; and, new with the 250 um tree, 27 root buffers of gated subtrees driving
  up to 32 sinks against the fanout limit of 8, plus five eco buffers over it. Trees at 150 and
  200 um keep the fanout limit (0 and 3 nets) but leave more setup after the tree
  (`runs/cts-2.rst`).
- Utilisation is 55.41% against 53% +- 1: the placement's 15,838 design-repair buffers and the
  design repair after the second placement.
- The palette figure is 8.114 against 8.0 (8.048 in core cycles, the same at the RTL of
  pass-9): `palette_dec`'s row reader waits a cycle in two tiles of the long burst.
- The `sdram_clk` rows of the constrained check stay 'tool:' (signoff 1.6d, unchanged since they
  were last retried): OpenSTA gives a generated clock on the bidirectional port no latency, so
  the clock stands on the pad pin.
- Six mutants survive (`runs/bench-2.rst`); whether the copy aligner can hold four beats, which
  one of them needs, is open. The Liberty models of the hand-off lack arcs for the forwarded-clock
  interfaces. `make handoff` was not run on pass-13, and no release has been made.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur
(for `make model`, installed from Debian by the model's Makefile when missing). The IHP SG13G2
PDK is read from `$PDK_ROOT` and never copied into the repository.

The test command is `bash .ci/run`, which runs `make ci`: the bench, its mutants and its coverage
through `signoff`, the flow through global placement, `signoff run --early` on that database, the
floorplan and scan target check and the four-state reset check. On this machine `bash .ci/run`
passed in 9.7 minutes from a fresh clone at 52e47ec with an empty HOME.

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
