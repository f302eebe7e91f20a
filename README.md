# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus;
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

LAYOUT

The design is **not signed off**. The trial netlist runs through placement; clock trees,
routing, GDS and the sign-off run are the next stage of work. RTL freeze is not declared.

## Targets and results

RESULTS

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
