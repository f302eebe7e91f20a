# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![Placed fbd_chip: bank column west, queue and palette north, scanout FIFO east below the keep-out, tag store south](doc/layout.png)

*Detailed placement of run place-2 (see `runs/`).*

The design is **not signed off**. The trial netlist runs through placement with scan chains
stitched; clock trees, routing, GDS and the sign-off run are the next stage of work. RTL freeze is
not declared.

## Targets and results

Figures name the run that made them; `runs/README.rst` gives each run's commit. "Not yet" means
the stage that measures it has not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off; placed bar -0.42 ns | -2.33 ns placed, ideal clocks | place-1 |
| clk_mem 100 MHz | slack >= 0; placed bar -0.50 ns | -1.90 ns placed | place-1 |
| clk_pix 74.25 MHz | slack >= 0 | +5.70 ns placed | place-1 |
| clk_host 50 MHz (clk_mem / 2) | slack >= 0 | +3.69 ns placed | place-1 |
| SDRAM, video, host pins | budgets of the limits, against the forwarded clocks | -1.03, -1.93, -1.16 ns placed (place-1); +1.61, +0.26, +0.89 ns with the pad cells placed by the flow on the same netlist | place-1, place-2 record |
| Hold, fast corner | slack >= 0, 50 ps uncertainty | 0.00 ns placed | place-1 |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | not yet (no clock tree) | |
| Scan chains | 16, balanced within 5% | 16 chains of 1,149 flops | place-2 |
| Flops per shift group | within 1% | 4,380 / 4,380 / 4,379 / 4,380 | scan-1 |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 17,649 bits, 0 errors | scan-1 |
| Hold buffers | under 10% of cell area | not yet (final database) | |
| Core | square, 53% utilisation | 2,449.44 um; 53.4% at global placement (place-1), 55.8% after repair_design (place-2) | place-1, place-2 |
| Pads | 22 to 24 a side, sides as planned | 22 / 22 / 24 / 24, all on their sides | place-1 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | flow settings |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times peak) | not yet | |
| Fill throughput | 8.0 core cycles a tile | 8.000 | bench-1 |
| Copy throughput, sources hitting | 8.0 | 6.250 | bench-1 |
| Palette throughput, 8 runs | 8.0 | 8.000 | bench-1 |
| Transform throughput, 24 coefficients | 24.0 at 8 lanes | 48.11 at 4 lanes (open, see below) | bench-1 |
| Cells | estimate 30,000; size check 90,000 | 67,339 logic cells at synthesis | place-1 |

## Status

Closed: the full RTL of every unit, the reference model, the Murphi models of the cache protocol,
and a self-checking testbench whose ten runs pass on the RTL and on the RTL as Yosys reads it
(workload, six directed cases, each reset alone in mid-traffic, host back-pressure, scan shift). The flow builds the pad ring, the
macro floorplan, the power grid, scan replacement and stitching, and placement; the floorplan and
scan targets, the four-state reset check and the scan shift simulation pass.

Open (each is a row of `signoff/pending` with its figure):
- Placed setup timing misses the bar: clk_core -2.33 ns and clk_mem -1.90 ns after repair
  (place-1), led by the cache lookup, the copy aligner and the transform decoder's bit pointer.
  place-2, with the pipelined units, stopped before its timing repair; at detailed placement its
  clk_core path (the cache lookup into the bank enables) is worse than place-1's and clk_mem better.
- The design synthesises to about twice the planned 30,000 cells. The sizing rule then sets
  `XFORM_LANES` to 4, so the transform figure is 48 cycles a tile against the locked 24, which
  assumes 8 lanes; the requirements accept 4 to 16 lanes.
- The mutant draw runs in CI and catches 24 of 30 over all modules (26 needed); six survivors
  wait for better tests. Coverage is not in CI yet.
- Clock trees, routing, GDS, power and IR, DRC and LVS, equivalence and the sign-off run in both
  modes have not run. RTL freeze is not declared.
- A capture mode for scan (the second review's case 5) is not built.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur
(for `make model`, installed from Debian by the model's Makefile when missing). The IHP SG13G2
PDK is read from `$PDK_ROOT` and never copied into the repository.

The test command is `bash .ci/run`, which runs `make ci`: the bench and its mutants through
`signoff`, the flow through global placement, `signoff run --early` on that database, the
floorplan and scan target check and the four-state reset check.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages; a stage reruns when the content of its inputs changes |
| `make timing-place` | slow- and fast-corner timing of the placed database |
| `make bench`, `mutants`, `early` | `signoff` groups, each in its own folder under `build/signoff/` |
| `make check-floorplan`, `check-reset` | the project's own checks (`scripts/`) |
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
