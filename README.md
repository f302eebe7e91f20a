# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip after the eco stage of pass-9: bank column west with the rows stopping short of the banks' sides, queue and palette north, scanout FIFO east below the keep-out with the blocked strip above it, tag store south, pad ring around](doc/layout.png)

*Cells and macros of pass-9 after its eco stage (see `runs/`).*

The design is **not signed off**. Pass-10 (`runs/pass-10.rst`) did not finish: the tree step's
legalisation stopped at d6ac9c1, and the run at 9928a6b was cut off in detailed routing, so the
figures below are still pass-9's. Pass-9 (e2ce5cb, `runs/pass-9.rst`) is one uninterrupted
`make signoff` from a clean checkout and an empty build, 2 hours 42 minutes on 8 threads. It
routes clean, finishes its eco stage and GDS, and its sign-off run on the eco variant ended with
**SIGNOFF FAIL**: lock, design, size, bench, structure, crossings, equiv, coverage, placement,
grid, parasitics, corners, gatesim, macros, power, IR, mutants, rtl, routing and LVS passed, and
the DRC found no violation at all; drc failed only because its pending row, written for pass-8's
markers, had nothing left to hold (the row is gone). Antenna, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record are open on rows of `signoff/pending`: setup is 2.04
ns short at the slow corner (392 endpoints), one net breaks the antenna ratio, and the audit
session of OpenSTA crashes. Every one of `make signoff`'s own checks passed. A second whole sign-off run on
the same build, with `--record` and the pending rows of c4f4a56 (the drc row gone), ended with
**SIGNOFF OPEN**: 21 checks passed, DRC included, everything that failed is on a pending row, and
its figures, equal to the first run's, are in `runs/signoff.csv`.

RTL freeze is declared at f513856, the last RTL change, which forwards `sdram_clk` from the
launch registers' gated clock. Later commits change the flow, constraints and sign-off
configuration only. The core stays a 2,721.6 um square: the eco variants of pass-7, pass-8 and
pass-9 read 53.21%, 53.43% and 52.82% utilisation, within 53% +- 1.

## Targets and results

Figures name the run that made them and its commit; `runs/README.rst` gives each run's record. "Sign-off" means
the sign-off command on the eco variant of the run named (the routed database after the eco
stage), with the command's extraction and corners; "stage timing" is the flow's own extraction
read one corner a session (`flow/report_timing.tcl`). "not yet" means the step that measures it
has not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -2.04 ns at sign-off (the tile cache's touch_select to bank 1's read_pending through two hold cells; 392 endpoints, TNS -81.0, among them a clk_core to clk_pix crossing bound missed by 0.10 ns); -3.59 ns on the routed database before the eco stage, -0.32 ns after the tree (stage timing); pass-8: -3.25 ns | pass-9, e2ce5cb |
| clk_mem 100 MHz | slack >= 0 | met at sign-off in the clk_mem group; read return met after the tree on pass-8 (transfer +0.75 ns, read_data's launches +2.27 ns, slow corner) | pass-9, e2ce5cb; pass-8, d4151b5 |
| Hold, every corner | slack >= 0, 50 ps uncertainty | functional hold met at every corner at sign-off (+0.090 / +0.055 / +0.016 ns, slow / typical / fast); SDRAM output hold met at every corner | pass-9, e2ce5cb |
| SDRAM outputs | lag 0.85 to 5.2 ns at both corners | hold met; setup -0.16 / -0.23 / -0.18 ns at sign-off (slow / typical / fast; 11, 19 and 26 of 57 outputs, the DQ output enables' turn-on arc) | pass-9, e2ce5cb |
| Shift mode, 25 MHz in four groups 10 ns apart | setup and hold met | setup met at every corner; hold met at the slow and typical corners, -0.044 ns at the fast corner at one endpoint, from sdram_dq[9] to chain 9's first flop | pass-9, e2ce5cb |
| Global routing | no overflow | 0, 12.53 m of wire | pass-9, e2ce5cb |
| Detailed routing | no violation | 0 after eight rounds, 29 minutes on 8 threads, and 0 after each of the eco stage's three routes; the sign-off command's routing check passes every item | pass-9, e2ce5cb |
| Antennas | none | 1 net at sign-off, net20097 on Metal2 at a register's D pin (ratio 220.49 against 200); pass-8: 3 clock nets | pass-9, e2ce5cb |
| Slew, capacitance | within limits | 458 pins over the slew limit at the slow corner (worst 2.58 ns, the DQ bond pads under the board's 10 pF), 138 over capacitance, among them every DQ pad at 10.39 pF against 10 pF | pass-9, e2ce5cb |
| Static IR drop, functional workload | 1.6% | 0.44% on VDD, 0.52% on VSS at sign-off, at 191.8 mW | pass-9, e2ce5cb |
| Static IR drop, shift workload | 1.6% (2% at 1.25 times peak) | 0.28% on VDD, 0.31% on VSS at sign-off, at 171.6 mW (the shift-power variant) | pass-9, e2ce5cb |
| DRC, LVS | clean | DRC clean at sign-off (0 violations, density included); LVS clean (28 of 28 items) | pass-9, e2ce5cb |
| Scan chains | 16, balanced within 5% | 16 chains of 1,210 or 1,211 flops, 19,369 of 19,369 scan flops on them | pass-9, e2ce5cb |
| Flops per shift group | within 1% | 4,842 / 4,842 / 4,843 / 4,842 scan flops (0.02%), each group in all four quadrants (scan stitch report) | pass-9, e2ce5cb |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 19,511 bits, 0 data errors, 0 clock errors, on the eco variant's netlist (`scripts/check_scan_shift.sh`) | pass-9, e2ce5cb |
| Hold buffers | under 10% of cell area | 3.48% (5,143 cells, 83,978 of 2,410,723 um2) | pass-9, e2ce5cb |
| Core | square, 53% utilisation | 2,721.6 um; 52.82% on the eco variant | pass-9, e2ce5cb |
| Pads | 22 to 24 a side, sides as planned | 22 / 22 / 24 / 24, all on their sides, each with its bond pad | pass-9, e2ce5cb |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, every signal port pin on Metal5 over its bond pad (`scripts/check_floorplan.py`) | pass-9, e2ce5cb |
| Fill throughput | 8.0 core cycles a tile | 8.000 | pass-9 sign-off bench, e2ce5cb (RTL of f513856) |
| Copy throughput, sources hitting | 8.0 | 6.344 | pass-9 sign-off bench, e2ce5cb (RTL of f513856) |
| Palette throughput, 8 runs | 8.0 | 8.000 | pass-9 sign-off bench, e2ce5cb (RTL of f513856) |
| Transform throughput, 24 coefficients | 24.0 at 8 lanes | 47.89 at 4 lanes (open, see below) | pass-9 sign-off bench, e2ce5cb (RTL of f513856) |
| Cells | estimate 30,000; size check 90,000 | 72,209 logic cells at sign-off (size check passed) | pass-9, e2ce5cb |

## Status

Closed: the full RTL of every unit, the reference model, the Murphi models of the cache protocol,
and a self-checking testbench whose twelve runs pass on the RTL (workload, eight directed cases,
each reset alone in mid-traffic, host back-pressure, scan shift). Coverage of those runs is 99.0%
of lines and 97.6% of branches, and the mutant draw catches 27 of 30 over all modules and 16 of 20
in control logic; both run in CI. The flow builds the pad ring with a bond pad on every pad, the
macro floorplan, the power grid with a strap from every core supply pad, scan replacement and
stitching, placement with timing repair, the clock trees with clock gates, SRAM ports, forwarded
clocks and the SDRAM read return balanced on the built tree, shift-mode hold repair, a global
route without overflow and a clean detailed route, the eco stage (antenna, design, hold and setup
repair and a route of the changed nets), the final netlist and SPEF, and a GDS with seal ring and
fill. The project's floorplan, hold-share, scan-enable, scan shift and four-state reset checks
pass on the eco variants of pass-7, pass-8 and pass-9, and `make check-selftest` shows each of them
failing on 23 broken inputs (`runs/checks-1.rst`). On pass-9 the sign-off command finds the
layout DRC- and LVS-clean, functional hold met at every corner, shift setup met, and static IR
drop within its limit in both modes.

Open (each is a row of `signoff/pending` with its figure):
- Setup misses by 2.04 ns at the slow corner on pass-9 (392 endpoints, TNS -81.0), from the tile
  cache's `touch_select` into bank 1's `read_pending`. The path runs through two hold cells: one
  of the base flow on `touch_select` itself (0.78 ns) and one that the eco stage put on a net of
  0.13 pF with three loads (1.38 ns). The eco session holds the route stage's SPEF and no
  estimate, so it times the nets that its repairs create with no wire (EST-0027); its own figure
  after the repairs was -0.37 ns. Before the eco stage the routed database read -3.59 ns, where
  the tree stage had read -0.32 ns on placement parasitics: the placement's fanout repair leaves
  buf_1 and buf_2 on nets that route to 0.3 to 0.4 pF. The eco stage sizes cells only, since its
  rebuffering works from global routes that no longer match the routed nets. Repeated on
  pass-9's routed database with its repairs on global-route parasitics (`runs/eco-1.rst`,
  stage timing, no sign-off run), the eco stage reached -1.09 ns but TNS -115.6 and a fast-corner
  hold miss of 0.15 ns, so the default is unchanged. One clk_core to clk_pix crossing bound
  (8.333 ns) is missed by 0.10 ns.
- The DQ outputs miss setup by up to 0.23 ns (typical corner) on their output enables' turn-on
  arc, now that `sdram_clk` is the launch registers' gated clock (f513856) and hold is met; the
  forwarded-clock paths are left out of the flow's repairs, so the window is set by the tree alone.
- One shift hold miss of 0.044 ns at the fast corner, from `sdram_dq[9]` to chain 9's first flop;
  the shift-hold step's 0.25 ns margin (87e59dc, which no pass has run yet) goes to head latches
  only, and pass-9's head latches met.
- One net breaks the antenna ratio on Metal2 (220.49 against 200) after the eco stage's two
  antenna rounds (pass-8: three clock nets). 458 pins are over the slew limit at the slow corner,
  the worst the DQ bond pads under the board's 10 pF, and every DQ pad pin carries 10.39 pF
  against the pad's 10 pF (the board's 10 pF load plus the pad's own input side).
- OpenSTA (OpenROAD 26Q2) stops with signal 11 in its CRPR code at a latch in the sign-off
  command's audit session on pass-9, as on pass-3, pass-4 and pass-8 ('tool:' rows for sdc,
  constrained, exceptions and clocks). It ran through on pass-7, where sdc and exceptions passed,
  constrained failed only on its listed items, and clocks found clk_mem port skew of 2.14 ns
  (with the old `sdram_clk` tap), a chain head latch's skew of 2.45 ns in shift, and 72 clock pins
  over the 150 ps typical-corner clock slew.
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan script |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, cache protocol, design review |
| `runs/` | the run table and a record of each run that decided something |
