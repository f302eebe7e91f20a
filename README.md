# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip after the detailed route of pass-3: bank column west, queue and palette north, scanout FIFO east below the keep-out, tag store south](doc/layout.png)

*Cells and macros of pass-3 after its detailed route (see `runs/`).*

The design is **not signed off**. RTL freeze is declared at a0d7b3e: no file under `rtl/` has
changed since, and the core outline is fixed at 2,721.6 um for 53% utilisation. Pass-3 (the flow
of 39721a4 to the global route and of f6206ac for the route) is the first run with a routed
database: its detailed route ended with no violation after nine rounds in 57 minutes, and the
final netlist, SPEF and GDS were written from it. The sign-off command ran every check on it
but DRC and LVS (`runs/pass-3.rst`). Logic, function, placement, macros, grid, power and IR
pass. Timing misses by 6.59 ns at the slow corner, hold misses at every corner, 607 nets break
the antenna rule and slew limits are broken, because the eco stage that repairs the routed
database has not run yet. Four timing checks have no result, because OpenSTA crashed in the
sign-off command's audit session, and DRC and LVS have not run on this GDS.

## Targets and results

Figures name the run that made them; `runs/README.rst` gives each run's commit. "Sign-off" means
the sign-off command on pass-3's routed database before the eco stage (base variant), with the
extraction and corners of the command; "at the global route" is from the flow's own timing
report (global-route parasitics). "not yet" means the step that measures it has not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -6.59 ns at sign-off (tile cache refill set -> bank read_pending, 2,095 endpoints), -0.78 ns at the typical corner; -4.39 ns at the global route | pass-3 |
| clk_mem 100 MHz | slack >= 0 | read return -0.95 ns and read_data's launches -1.66 ns after the tree (slow corner), met at the fast corner | pass-3 |
| Hold, every corner | slack >= 0, 50 ps uncertainty | -1.20 / -0.89 / -0.73 ns at sign-off (slow / typical / fast; skid registers behind a gate with eight delay cells), sdram_dq output hold -1.77 ns | pass-3 |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | setup -3.35 ns (bank A_MEN), hold -1.09 ns (bank data inputs) at sign-off; lockup latches met | pass-3 |
| Global routing | no overflow | 45 units in 43 gcells at mid-height, at the mouths of the bank channels and 700 um east of them (0 in pass-2) | pass-3 |
| Detailed routing | no violation | 0 after nine rounds (57 minutes on 12 threads); at sign-off no open, short or rule violation, but 21 port nets with a TopMetal2 pin on their bond pad | pass-3 |
| Antennas | none | 607 nets at sign-off; the eco stage, which repairs them, has not run | pass-3 |
| Static IR drop, functional workload | 1.6% | 0.79% on VDD, 0.51% on VSS at sign-off, at 186.5 mW | pass-3 |
| Static IR drop, shift workload | 1.6% (2% at 1.25 times peak) | 0.71% on VDD, 0.32% on VSS at sign-off, at 175.2 mW (`make signoff-shift-power` settings) | pass-3 |
| DRC, LVS | clean | not yet on pass-3's GDS | |
| Scan chains | 16, balanced within 5% | 16 chains of 1,206 or 1,207 flops, 19,310 of 19,310 scan flops on them | pass-3 |
| Flops per shift group | within 1% | 4,828 / 4,827 / 4,827 / 4,828 (0.02%) | pass-3 |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 19,442 bits, 0 data errors, 0 clock errors, on the final netlist (`scripts/check_scan_shift.sh`) | pass-3 |
| Hold buffers | under 10% of cell area | 9.03% (13,981 cells, 227,598 of 2,521,111 um2) | pass-3 |
| Core | square, 53% utilisation | 2,721.6 um; 54.31% on the final database | pass-3 |
| Pads | 22 to 24 a side, sides as planned | 22 / 22 / 24 / 24, all on their sides | pass-3 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5; 21 port pins on TopMetal2 bond pads (see Status) | pass-3 |
| Fill throughput | 8.0 core cycles a tile | 8.000 | bench at 3d9b98d |
| Copy throughput, sources hitting | 8.0 | 6.344 | bench at 3d9b98d |
| Palette throughput, 8 runs | 8.0 | 8.000 | bench at 3d9b98d |
| Transform throughput, 24 coefficients | 24.0 at 8 lanes | 47.89 at 4 lanes (open, see below) | bench at 3d9b98d |
| Cells | estimate 30,000; size check 90,000 | 71,058 cells besides buffers and ties, 19,314 registers | `signoff --only size` at 4828f9b |

## Status

Closed: the full RTL of every unit (frozen at a0d7b3e), the reference model, the Murphi models of
the cache protocol, and a self-checking testbench whose twelve runs pass on the RTL (workload, eight
directed cases, each reset alone in mid-traffic, host back-pressure, scan shift). Coverage of those
runs is 98.6% of lines and 97.2% of branches, and the mutant draw catches 27 of 30 over all modules
and 16 of 20 in control logic; both run in CI. The flow builds the pad ring, the macro floorplan,
the power grid with a strap from every core supply pad, scan replacement and stitching, placement
with timing repair, the clock trees with clock gates, SRAM ports, forwarded clocks and the SDRAM
read return balanced on the built tree, shift-mode hold repair, a detailed route without violations,
the final netlist and SPEF, and a GDS with seal ring and fill (streamed whole from a trial database;
pass-3's was still being written). On pass-3's routed database the sign-off command passes gatesim
(the bench on both netlists from three random starts and all ones), equiv, rtl, structure,
crossings, placement, macros, grid, parasitics, corners, and power and IR of both the functional and
the shift workload, and the project's floorplan, hold-share, scan-enable, scan shift and four-state
reset checks pass on it, all but utilisation.

Open (each is a row of `signoff/pending` with its figure):
- The eco stage (`make eco`: slew, hold and setup repair, antenna repair and a route of the
  changed nets on the routed database) has not run, so pass-3's database keeps 607 antenna
  violations, 2,343 pins over the slew limit and the timing below. `make signoff` judges the
  eco variant, so it has not yet been run as a whole.
- Setup misses by 6.59 ns at sign-off on the tile cache's paths into the banks, and hold misses
  at every corner. The tile cache's stage gates carry up to eight delay cells so that their
  enables meet, which delays the skid and stage registers by 2.6 ns against the registers that
  feed them. The hold repair then put in 13,981 delay cells (9.03% of cell area), some of them
  on setup-critical paths, and they take utilisation to 54.31%. The clock gating of the tile
  cache needs another scheme before timing can close.
- The bank SRAMs' data inputs miss both setup and hold: their paths differ by more than the
  window that the delay cells on the banks' clock pins leave.
- The SDRAM read return meets only with delay cells on `read_data`'s clock, and misses by 0.95 ns
  after pass-3's tree, because the capture clock comes back about 18 ns after the clk_mem edge.
- DRC and LVS have not run on pass-3's GDS, which was still being written at the end of this
  work. On a trial GDS the deck took over five hours on one thread and found TopVia2 errors at
  the pad straps, which 3771cf4 fixes for the next floorplan.
- OpenSTA (OpenROAD 26Q2) crashes with signal 11 in its CRPR code at a latch, in the sign-off
  command's audit session, so the sdc, constrained, exceptions and clocks checks have no result
  on the routed database ('tool:' rows). The early run on the placed database, which CI runs,
  stands in for sdc, exceptions and constrained.
- The routing check finds no open, short or rule violation, but 21 port nets have their pin on
  TopMetal2 over the bond pad, while other ports have Metal2 or Metal3 pins at the die edge.
- The `sdram_clk` rows of the constrained check stay 'tool:' (signoff 1.6d): OpenSTA gives a
  generated clock on the bidirectional port no latency, so the clock stands on the pad pin.
- The design synthesises to about twice the planned 30,000 cells. The sizing rule then sets
  `XFORM_LANES` to 4, so the transform figure is 48 cycles a tile against the locked 24, which
  assumes 8 lanes; the requirements accept 4 to 16 lanes.
- Seven mutants survive, three over all modules and four in control logic, each explained in the
  specification's verification section. The host driver's check that host_ready stays low in a
  chip reset can never fire, because host_clk is stopped during a reset.
- A capture mode for scan (the second review's case 5) is not built.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur
(for `make model`, installed from Debian by the model's Makefile when missing). The IHP SG13G2
PDK is read from `$PDK_ROOT` and never copied into the repository.

The test command is `bash .ci/run`, which runs `make ci`: the bench, its mutants and its coverage
through `signoff`, the flow through global placement, `signoff run --early` on that database, the
floorplan and scan target check and the four-state reset check.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages; a stage reruns when the content of its inputs changes |
| `make cts`, `grt`, `route`, `final`, `gds`, `eco` | back-end stages, on the same rule |
| `make timing-place`, `timing-cts`, `timing-grt`, `timing-final` | timing of a stage's database, one corner a session, both modes |
| `make signoff` | the sign-off run on the eco variant's database, its shift-power variant and the project's own checks |
| `make bench`, `mutants`, `early` | `signoff` groups, each in its own folder under `build/signoff/` |
| `make check-floorplan`, `check-reset`, `check-scan-enable`, `check-scan` | the project's own checks (`scripts/`) |
| `make model` | Murphi models of the cache protocol (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | chip-level testbench |
| `tests/cases/` | command streams and expected SDRAM contents, with their generator |
| `model/` | Python reference model, Murphi cache models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan script |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, cache protocol, design review |
| `runs/` | the run table and a record of each run that decided something |
