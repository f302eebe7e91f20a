# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip after the eco stage of pass-12b: bank column west with its channels, queue and palette north, scanout FIFO east below the keep-out with the blocked strip above it, tag store south, pad ring around](doc/layout.png)

*Cells and macros of pass-12b after its eco stage (`runs/pass-12.rst`).*

The design is **not signed off**. The latest full pass is pass-12b (`runs/pass-12.rst`): the flow
at b2cdd57, its eco stage (one round) at e9da5b7, and the sign-off steps of `make signoff` at
e9da5b7 on its eco variant, ending with **SIGNOFF FAIL** (failed: crossings, drc, constrained and record; open on pending rows: antenna, slack, clocks, electrical and goals; 21 checks passed, LVS among them). Its figures are in the table below;
rows that name pass-9 (e2ce5cb) were not measured again. Pass-12b was built in a worktree from a
clean checkout into an empty build, but in stages (the eco stage and sign-off were started by
hand after the commits named), so it is not the single clean `make signoff` that a release needs.

The RTL last changed at a4357dd (clock-gate enables from registers or data enables, the raster
configuration copied into clk_pix) and e14c21b (capture-mode clock gates, SRAMs inert in test
mode, the DQ output enable a cycle ahead), both made for the closure work after the sign-off
reports of pass-9. Later commits change the flow, constraints, tests and sign-off configuration
only. The core stays a 2,721.6 um square; pass-12b's eco variant reads 56.51% utilisation, over
the 53% +- 1 target (see Open).

## Targets and results

Figures name the run that made them and its commit; `runs/README.rst` gives each run's record. "Sign-off" means
the sign-off command on the eco variant of the run named (the routed database after the eco
stage), with the command's extraction and corners; "stage timing" is the flow's own extraction
read one corner a session (`flow/report_timing.tcl`). "not yet" means the step that measures it
has not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -2.32 ns at sign-off (touch_select to bank 0's read_pending through two hold cells on touch_select's stem; 302 endpoints, TNS -174.2); stage timing -0.07 ns after placement repair, -1.74 ns after the tree, -1.69 ns routed, -2.32 ns after the eco round | pass-12b, e9da5b7 |
| clk_mem 100 MHz | slack >= 0 | no clk_mem register path among the sign-off misses; read return met after the tree (transfer +1.10 ns, DQ capture setup +2.37 ns, hold +0.34 ns, slow corner) | pass-12b, e9da5b7 |
| Hold, every corner | slack >= 0, 50 ps uncertainty | functional hold -0.006 ns at the fast corner at one endpoint, met at the slow and typical corners; capture hold -1.64 ns at 26 synchroniser inputs (slow corner) | pass-12b, e9da5b7 |
| SDRAM outputs | lag 0.85 to 5.2 ns at both corners | setup -0.73 / -0.54 / -0.39 ns (slow / typical / fast; 32 to 34 of 57 outputs, the falling-edge DQ data registers) | pass-12b, e9da5b7 |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | setup and hold met at every corner at sign-off | pass-12b, e9da5b7 |
| Capture mode, 40 MHz test clock, groups at 100 ns | setup and hold met | setup met; hold misses at 26 synchroniser inputs (see Hold) | pass-12b, e9da5b7 |
| Global routing | no overflow | 0, 12.54 m of wire | pass-12b, e9da5b7 |
| Detailed routing | no violation | 8 spacing violations at bank pin edges after the route stage, 0 after the eco round; the sign-off routing check passes every item | pass-12b, e9da5b7 |
| Antennas | none | 2 nets at sign-off (ratios 228.31 on Metal3 and 296.33 on Metal2, against 200) | pass-12b, e9da5b7 |
| Slew, capacitance | within limits | 233 pins over the slew limit at the slow corner (worst 2.60 ns at the DQ bond pad cells), 55 over capacitance (worst a bank's A_DOUT at 89.6 fF against 64 fF) | pass-12b, e9da5b7 |
| Clock quality | typical-corner clock-pin slew <= 150 ps; port registers within 0.5 ns of their mean | 64 clock pins over 150 ps (worst 586 ps); clk_mem port registers 2.23 ns from their mean at the slow corner; shift port skew up to 4.99 ns against 1.2 | pass-12b, e9da5b7 |
| Static IR drop, functional workload | 1.6% | 0.50% on VDD, 0.60% on VSS at sign-off, at 134 mW | pass-12b, e9da5b7 |
| Static IR drop, shift workload | 1.6% (2% at 1.25 times peak) | 0.29% on VDD, 0.34% on VSS at sign-off (shift-power variant), 77.9 mW in the core, 170.1 mW with the pads | pass-12b, e9da5b7 |
| DRC, LVS | clean | DRC: 1 NW.b marker, where the eco round took out a filler over a diode; LVS clean (28 of 28 items) | pass-12b, e9da5b7 |
| Scan chains | 16, balanced within 5% | 16 chains of 1,218 or 1,219 flops, 19,502 of 19,502 scan flops on them | pass-12b, e9da5b7 |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 19,634 bits, 0 data errors, 0 clock errors (`scripts/check_scan_shift.sh`) | pass-12b, e9da5b7 |
| Scan capture | each group clock once, every bit as a zero-delay capture | 19,502 bits, 0 data, clock or sequence errors (`scripts/check_scan_capture.sh`) | pass-12b, e9da5b7 |
| Scan enable and clock-gate constants | every scan flop and gate at its mode's value | 11 of 16 items; 18 gates without a named phase AND and 3 to 6 gates a phase with the phase on the other AND input (see Open) | pass-12b, e9da5b7 |
| Hold buffers | under 10% of cell area | 2.86% (4,700 cells, 76,638 of 2,684,242 um2) | pass-12b, e9da5b7 |
| Core | square, 53% utilisation | 2,721.6 um; 56.51% on the eco variant, over the target | pass-12b, e9da5b7 |
| Pads | 22 to 24 a side, sides as planned | 22 / 24 / 24 / 22 (north, east, south, west), all on their sides | pass-12b, e9da5b7 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5 (`scripts/check_floorplan.py`) | pass-12b, e9da5b7 |
| Fill throughput | 8.0 core cycles a tile | 7.999 | bench at 5c2bcb3 (`runs/bench-2.rst`) |
| Copy throughput, sources hitting | 8.0 | 6.343 | bench at 5c2bcb3 |
| Palette throughput, 8 runs | 8.0 | 8.114 (8.048 in core cycles; open) | bench at 5c2bcb3 |
| Transform throughput | 48.0 at 4 lanes | 47.996 | bench at 5c2bcb3 |
| Cells | estimate 30,000; size check 90,000 | size check passed at sign-off | pass-12b, e9da5b7 |

## Status

Closed: the full RTL of every unit, the reference model, the Murphi models of the cache protocol,
and a self-checking testbench whose 17 runs pass on the RTL; the mutant draw catches 28 of 30
over all modules and 16 of 20 in control logic, and coverage passes, all in CI. The flow builds
the pad ring with a bond pad on every pad, the macro floorplan, the power grid, scan replacement
and stitching, placement with a second placement after design repair, timing repair, the clock
trees with clock gates, SRAM ports, forwarded clocks and the SDRAM read return balanced on the
built tree, shift-mode hold repair, a global route without overflow, a detailed route, the eco
round (antennas, design, hold and setup repair, a route of the changed nets), the final netlist
and SPEF, and a GDS with seal ring and fill. On pass-12b the sign-off command passes lock,
design, size, bench, structure, equiv, coverage, placement, parasitics, corners, power, gatesim,
grid, exceptions, sdc, IR, macros, rtl, mutants and routing, and finds shift setup and hold met
at every corner. The audit session that stopped with signal 11 on pass-3, pass-4, pass-8 and
pass-9 ran through, so its checks are judged again and their 'tool:' rows are gone. The
project's floorplan, hold-share, scan shift, scan capture and four-state reset checks pass on
pass-12b's eco variant (utilisation aside, see below).

Open (each is a row of `signoff/pending` with its figure):
- Setup misses by 2.32 ns at the slow corner (302 endpoints). The worst paths run from
  `touch_select` into the banks' `read_pending` through two hold cells on `touch_select`'s stem,
  whose loads include both setup- and hold-critical endpoints; the eco round added the second
  (1.11 ns) on a path already 0.89 ns short, which its own report lists. Hold repair on that
  stem has to move to the hold-critical branches. Only one eco round ran.
- The DQ outputs miss setup by up to 0.73 ns (slow corner) from their falling-edge data
  registers, and the clocks check finds those registers 2.23 ns from the mean of the clk_mem port
  registers. Shift port skew reaches 4.99 ns (sdram_phy's read_data, clk_shift2), and 64 clock
  pins exceed 150 ps of slew at the typical corner (worst 586 ps).
- Capture hold misses by up to 1.64 ns at 26 synchroniser inputs, which capture takes across
  group clocks; functional hold misses by 6 ps at one endpoint at the fast corner.
- Two nets break the antenna ratio; 233 pins exceed the slew limit and 55 the capacitance limit
  at the slow corner (the DQ bond pad cells, the banks' read data pins); one NW.b DRC marker
  where the eco round took out a filler that lay over a diode.
- Utilisation is 56.51% against 53% +- 1: the design repair after the second placement and the
  eco round added cells on top of the placement's 15,838 design-repair buffers.
- The palette figure is 8.114 against 8.0 (8.048 in core cycles, the same at the RTL of
  pass-9): `palette_dec`'s row reader waits a cycle in two tiles of the long burst.
- The crossings check failed on capture's primary inputs, which had no entry, and on a stale
  target of the DQ entry; both are mended in the configuration after the run (6baa10d), and a
  crossings-only run on the same build at 136b9e1 passes 19 of 19 items. The record check fails
  until a `--record` run writes pass-12b's figures to `runs/signoff.csv`, which was not made. The project's scan-enable check fails 5 of its 16 items on the final
  netlist, most likely because timing repair swapped the inputs of phase ANDs that it reads by
  pin name, while the capture simulation of the same netlist sees every gate in its slot; this is
  not traced further.
- The `sdram_clk` rows of the constrained check stay 'tool:' (signoff 1.6d): OpenSTA gives a
  generated clock on the bidirectional port no latency, so the clock stands on the pad pin.
- Six mutants survive (`runs/bench-2.rst`); whether the copy aligner can hold four beats, which
  one of them needs, is open. The Liberty models of the hand-off lack arcs for the forwarded-clock
  interfaces. `make handoff` was not run on pass-12b, and no release has been made.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur
(for `make model`, installed from Debian by the model's Makefile when missing). The IHP SG13G2
PDK is read from `$PDK_ROOT` and never copied into the repository.

The test command is `bash .ci/run`, which runs `make ci`: the bench, its mutants and its coverage
through `signoff`, the flow through global placement, `signoff run --early` on that database, the
floorplan and scan target check and the four-state reset check. On this machine it took 9.6
minutes from a fresh clone at e9da5b7, with an empty HOME.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages; a stage reruns when the content of its inputs changes |
| `make cts`, `grt`, `route`, `final`, `gds`, `eco` | back-end stages, on the same rule |
| `make timing-place`, `timing-cts`, `timing-grt`, `timing-final` | timing of a stage's database, one corner a session, both modes |
| `make signoff` | the sign-off run on the eco variant's database, its shift-power variant and the project's own checks |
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
