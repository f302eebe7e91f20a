# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip after the global route of pass-2: bank column west, queue and palette north, scanout FIFO east below the keep-out, tag store south](doc/layout.png)

*Cells and macros of pass-2 after its global route (see `runs/`).*

The design is **not signed off**. RTL freeze is declared at a0d7b3e: no file under `rtl/` has
changed since, and the core outline is fixed at 2,721.6 um for 53% utilisation. Pass-2 (the flow
as of 486a982) is the first run to reach detailed routing: its clock trees, SDRAM read-return
balancing and shift-mode hold repair ran, and its global route ended without overflow.
Its detailed route was still running when this was written (72,329 violations after the
first of ten rounds and 28,381 after the third, on 10 threads, falling too slowly to clear), so
no GDS, final netlist or sign-off run exists yet, and every sign-off item that needs them stays
open.

## Targets and results

Figures name the run that made them; `runs/README.rst` gives each run's commit. Timing "at the
global route" is from `make timing-grt` (global-route parasitics) and "after the tree" from
`make timing-cts` (placement parasitics); "not yet" means the stage that measures it has not
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -2.05 ns at the global route (tile cache lookup), -1.74 ns at the banks' read data; -1.35 ns after the tree | pass-2 |
| clk_mem 100 MHz | slack >= 0 | -0.42 ns at the global route (paths from the read return); the return itself -0.49 ns after the tree, -7.60 ns before `flow/read_return.tcl` | pass-2 |
| clk_pix 74.25 MHz, clk_host 50 MHz | slack >= 0 | +4.51 ns (clk_pix) at the global route; clk_host met but for one head latch's scan-in path (below) | pass-2 |
| SDRAM, video, host pins | budgets of the limits, against the forwarded clocks | -0.31, -0.60, +0.07 ns at the global route (+1.56, +2.56, +0.23 after the tree) | pass-2 |
| Hold, fast corner | slack >= 0, 50 ps uncertainty | -0.86 ns at the global route (423 bank SRAM data inputs); -0.02 ns after the tree | pass-2 |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | setup met at the global route; hold -1.74 ns at one head latch (fixed in 5348cbf, not yet run) and -0.86 ns at the bank SRAM data inputs | pass-2 |
| Global routing | no overflow | 0 gcells (46 in pass-1, 4,211 in grt-1) | pass-2 |
| Detailed routing | no violation | not yet: 28,381 violations after 3 of 10 rounds, 92% on Metal2 | pass-2 |
| Scan chains | 16, balanced within 5% | 16 chains of 1,206 or 1,207 flops, 19,310 of 19,310 scan flops on them | pass-2 |
| Flops per shift group | within 1% | 4,828 / 4,827 / 4,827 / 4,828 (0.02%) | scan stitch of pass-2's placement |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 19,442 bits, 0 errors, 0 clock errors, on the netlist of pass-2's global route (`make check-scan`) | pass-2 |
| Hold buffers | under 10% of cell area | 6.40% at the global route (`scripts/check_hold_share.py`: 9,448 hold buffers and delay cells, 153,703 of 2,400,576 um2); not yet on a final database | pass-2 |
| Core | square, 53% utilisation | 2,721.6 um; 52.68% after the global route | pass-2 |
| Pads | 22 to 24 a side, sides as planned | 22 / 22 / 24 / 24, all on their sides | pass-2 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | flow settings |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times peak) | not yet | |
| Fill throughput | 8.0 core cycles a tile | 8.000 | bench at 3d9b98d |
| Copy throughput, sources hitting | 8.0 | 6.344 | bench at 3d9b98d |
| Palette throughput, 8 runs | 8.0 | 8.000 | bench at 3d9b98d |
| Transform throughput, 24 coefficients | 24.0 at 8 lanes | 47.89 at 4 lanes (open, see below) | bench at 3d9b98d |
| Cells | estimate 30,000; size check 90,000 | 71,058 cells besides buffers and ties, 19,314 registers | `signoff --only size` at 4828f9b |

## Status

Closed: the full RTL of every unit (frozen at a0d7b3e), the reference model, the Murphi models
of the cache protocol, and a self-checking testbench whose twelve runs pass on the RTL (workload,
eight directed cases, each reset alone in mid-traffic, host back-pressure, scan shift). Coverage
of those runs is 98.6% of lines and 97.2% of branches, and the mutant draw catches 27 of 30 over
all modules and 16 of 20 in control logic; both run in CI. The flow builds the pad ring, the
macro floorplan, the power grid with a strap from every core supply pad, scan replacement and
stitching, placement with timing repair, the clock trees with clock gates, SRAM ports, forwarded
clocks and the SDRAM read return balanced on the built tree, shift-mode hold repair, and a global
route without overflow. The floorplan and scan targets, the scan shift simulation, the
scan-enable check and the four-state reset check pass.

Open (each is a row of `signoff/pending` with its figure):
- No routed database, GDS, final netlist or sign-off run yet. Pass-2's detailed route was in
  its fourth round at the end of the session, with 28,381 violations, nearly all shorts and
  spacing on Metal2. Its RUDY map is hottest east of the bank column and by the tag store, while
  the east and south of the core are nearly empty, so the next placement must spread those two
  regions before the route is tried again.
  The checks that need those files (gatesim, equiv, rtl, structure and crossings on the final
  netlist, placement, macros, grid, routing, antenna, power, IR in both modes, DRC, LVS and the
  timing groups) have not run on this design.
- clk_core misses by 2.05 ns at the global route in the tile cache's lookup and bank paths, and
  the tile cache's stage gates carry up to seven delay cells, which take clk_core's insertion
  delay to about 9 ns. The eco stage (`make eco`, sizing and hold repair on the extracted
  routing) has not run on a routed database.
- Hold at the fast corner misses by 0.86 ns at the global route on 423 data inputs of the bank
  SRAMs, whose clock pins carry the delay cells of the SRAM port balancing. They stand beside
  the pin, so the first of them is fed over the long wire from the tree's leaf and takes 1.22 ns
  at the fast corner. `flow/clock_balance.tcl` now puts them after the pin's own buffer. Moved so
  by hand on a copy of pass-2's global-route database, bank 4's clock came 0.99 ns earlier and
  its worst input hold went from -0.86 to +0.11 ns (fast corner); no full run has used it yet.
- The SDRAM read return meets only with delay cells on `read_data`'s clock, and its paths miss
  by 0.42 ns at the global route, because the capture clock comes back 18 ns after the clk_mem
  edge at the slow corner, much of it in the clk_mem tree (7 ns to the pad registers, which the
  forwarded clock follows) and the output pad. The SDRAM and video outputs miss their budgets
  by 0.31 and 0.60 ns at the global route.
- The head latch of chain 9 misses shift hold by 1.74 ns at the global route, and the head
  latches' scan-in paths were timed in functional mode in pass-2 (-7.61 ns). Both are fixed in
  5348cbf, which no full run has used yet.
- The design synthesises to about twice the planned 30,000 cells. The sizing rule then sets
  `XFORM_LANES` to 4, so the transform figure is 48 cycles a tile against the locked 24, which
  assumes 8 lanes; the requirements accept 4 to 16 lanes.
- Seven mutants survive, three over all modules and four in control logic, each explained in the
  specification's verification section.
- A capture mode for scan (the second review's case 5) is not built.
- The `sdram_clk` rows of the constrained check stay 'tool:' (retried with signoff 1.6d, the
  version still installed): OpenSTA gives a generated clock on the bidirectional port no latency,
  so the clock stands on the pad pin.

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
| `make signoff` | the sign-off run on the final database, its shift-power variant and the project's own checks |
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
