# lujan-fbd

lujan-fbd is the compressed framebuffer decoder of a USB display adapter, implemented as one
flat chip, `fbd_chip`, in IHP SG13G2. Screen updates arrive as commands on an 8-bit host bus, and
four engines (fill, palette runs, transform-coded tiles, pixel-offset copies) write 8x8 tiles
into a 256-tile cache of eight SRAM banks, dirty tiles go back to a 16-bit SDR SDRAM, and the
framebuffer is scanned out as 720p60 RGB666. The core holds 12 SRAMs inside a 92-pad ring and
has full scan with clock gating, shifted in four staggered groups.

![fbd_chip pass-18 after its eco stage: bank column west with its channels, queue and palette north, scanout FIFO east below the keep-out with the blocked strip above it, tag store south, pad ring around](doc/layout.png)

*Cells and macros of pass-18 after its eco stage (`runs/pass-18.rst`); pass-17's picture is the same file.*

The design is **not signed off**. The current layout is pass-18: the RTL, constraints and flow
of 5aa1be8, which draws each supply pad strap as TopMetal fingers no wider than 25 um, built from
an empty build folder by `make place` and `make -j2 signoff SIGNOFF_FLAGS=--record`, with the
sign-off configuration and checks of 37fa752 (`runs/pass-18.rst`). The sign-off run inside that
make was killed for memory, and the same command was run again by hand. Inside the core the
layout repeats pass-17's exactly. Its sign-off run ends with
**SIGNOFF OPEN**: 24 checks pass, among them DRC, LVS (28 of 28), routing, antenna, parasitics,
clocks, gatesim, mutants, power and IR, and every failing item stands on a row of
`signoff/pending`. Those are slack (setup at the slow corner only), electrical, sdc (two 'tool:'
rows on the shift port reference), constrained (the `sdram_clk` 'tool:' rows) and goals
(transform). The figures below are from that run unless a row says otherwise.

Release 1.0 (470dfc0) stays tagged as v1.0; no later release has been cut.

## Targets and results

Figures name the run that made them and its commit; `runs/README.rst` gives each run's record.
"Sign-off" means the sign-off command on the eco variant of pass-18 (the routed database after
the eco stage), with the command's extraction and corners; "stage timing" is the flow's own
extraction read one corner a session (`flow/report_timing.tcl`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 120 MHz, setup at the slow corner | slack >= 0 at sign-off | -0.516 ns (49 endpoints, TNS -7.49), 47 a tile-cache bank's read data and two from the lookup to a bank's read_pending; met at the typical and fast corners; stage timing -0.98 ns routed, -0.91 and -0.52 ns after eco rounds 1 and 2 | pass-18, 5aa1be8 |
| clk_mem 100 MHz | slack >= 0 | met; read return met after the tree (transfer +0.78 ns at the slow corner with six delay cells) | pass-18, 5aa1be8 |
| Hold, every corner | slack >= 0, 50 ps uncertainty | met in every mode (functional, shift, capture) at every corner | pass-18, 5aa1be8 |
| SDRAM outputs | lag 0.85 to 5.2 ns at both corners | setup and hold met at every corner | pass-18, 5aa1be8 |
| Shift mode, 25 MHz in four groups 10 ns apart, ports timed from the clk_core pin | setup and hold met | met at every corner | pass-18, 5aa1be8 |
| Capture mode, 40 MHz test clock, groups at 100 ns | setup and hold met | met at every corner | pass-18, 5aa1be8 |
| Global routing | no overflow | 0, 12.81 m of wire | pass-18, 5aa1be8 |
| Detailed routing | no violation | 0 after the route stage and after each eco round; the sign-off routing check passes every item (0 opens, 0 shorts, 10.42 m of signal wire) | pass-18, 5aa1be8 |
| Antennas | none | none (sign-off antenna check passes) | pass-18, 5aa1be8 |
| Parasitics | every net extracted | passes (3 of 3 items) | pass-18, 5aa1be8 |
| Slew, capacitance, fanout | within limits | 129 slew pins at the slow corner and 65 at the typical, the bond pads of board-facing pads (worst 2.59 ns at sdram_dq[8]); 37 capacitance pins at the slow corner, 19 typical and 7 fast, the banks' read data (worst 94 fF against 64) and two bank data-gate clock outputs (worst 337 fF against 300) | pass-18, 5aa1be8 |
| Clock quality | typical-corner clock-pin slew <= 150 ps; port registers within their bound of the mean | every item passes (27 of 27): clock-pin slew 148.8 ps at the typical corner; port skew within bound at every corner and mode, shift groups included | pass-18, 5aa1be8 |
| Static IR drop, functional peak (`+test=power`) | 1.6% | 0.37% on VDD, 0.42% on VSS, at 425.8 mW (336.0 mW in the pads), over one video line with the SDRAM busy in 94.0% of its cycles | pass-18, 5aa1be8 |
| Static IR drop, shift peak (`+test=shift`) | 1.6% (2% at 1.25 times peak) | 0.46% on VDD, 0.52% on VSS, at 234.4 mW (104.4 mW in the pads), window of 50 shifts after 1,320 | pass-18, 5aa1be8 |
| DRC, LVS | clean | DRC: no marker (3 of 3 items, the kit's main deck; the sign-off configuration leaves the extra rules out at this size); LVS clean (28 of 28 items) | pass-18, 5aa1be8 |
| DRC, the kit's extra rules | clean | 27 windows of the eco GDS, the pad band all round and a row across the core (`scripts/check_drc_windows.py`): no slit marker; Pad.kR 13,248, Pad.d1R 180 and metal1_pin_Offgrid 3,888 markers (check MISS), all in cells of the kit or of the flow's platform, each a row of `signoff/pending` | pass-18, 5aa1be8 |
| Scan chains | 16, balanced within 5% | 16 chains of 1,280 flops, 20,480 of 20,480 scan flops on them | pass-18, 5aa1be8 |
| Shift through every chain | every bit out, one edge per flop every 40 ns | 20,608 bits, 0 data errors, 0 clock errors (`scripts/check_scan_shift.sh`) | pass-18, 5aa1be8 |
| Scan capture | each group clock once, every bit as a zero-delay capture | 20,480 bits, 0 data, clock or sequence errors, with forced and with functional enables (`scripts/check_scan_capture.sh`) | pass-18, 5aa1be8 |
| Scan enable, clock-gate constants and scan-port reference | every scan flop and gate at its mode's value; scan ports against their group's edges at the clk_core pin | 17 of 17 items (`scripts/check_scan_enable.tcl`) | pass-18, 5aa1be8 |
| Four-state reset | no unknown output from the release on | 0 unknown in 700 samples in reset and 2,788 in the 8 us after the release, every output at every edge of its clock (`scripts/check_reset_x.sh`) | pass-18, 5aa1be8 |
| Hold buffers | under 10% of cell area | 1.79% (2,981 cells, 48,664 of 2,717,436 um2) | pass-18, 5aa1be8 |
| Core | square, 53% utilisation | 2,721.6 um; 56.96%, over the target | pass-18, 5aa1be8 |
| Pads | 22 to 24 a side, sides as planned | 22 / 24 / 24 / 22 (north, east, south, west), all on their sides | pass-18, 5aa1be8 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5 (`scripts/check_floorplan.py`) | pass-18, 5aa1be8 |
| Fill throughput | 8.0 core cycles a tile | 7.999 | pass-18, 37fa752 |
| Copy throughput, sources hitting | 8.0 | 6.339 | pass-18, 37fa752 |
| Palette throughput, 8 runs | 8.0 | 7.999 on the workload; 8.028 over ten burst pairs of random run lengths (`palette_runs`, threshold 8.031); 8.000 at unit level for every run pattern tried | pass-18, 37fa752 |
| Transform throughput | 48.0 at 4 lanes | 48.105 (open: the resolution of the measurement, see Open) | pass-18, 37fa752 |
| Cells | estimate 30,000; size check 90,000 | size check passed (76,256 logic cells after synthesis, 20,484 registers) | pass-18, 5aa1be8 |
| Mutants | all modules 85%, control logic 70% | 93.3% and 80% (28 of 30, 16 of 20); six survivors | pass-18, 37fa752 |

## Status

Closed: the full RTL of every unit, the reference model, the Murphi models of the cache protocol,
and a self-checking testbench whose twelve runs (with four checks behind earlier cases) pass on
the RTL and on the final netlist; coverage passes, all in CI. The flow builds the pad ring with a
bond pad on every pad, the macro floorplan, the power grid, scan replacement and stitching in
four shift groups, placement with a second placement after design repair, timing repair, the
clock trees with clock gates moved toward their registers' paths, SRAM ports, forwarded clocks,
the SDRAM read return and the forwarded-clock output paths balanced or repaired on the built
tree, shift-mode hold repair at both corners and capture-mode hold repair, a global route
without overflow, a detailed route without violation, two eco rounds (antennas, design, hold and
setup repair, a route of the changed nets, and a route again of any net left without
parasitics), the final netlist and SPEF, a GDS with seal ring and fill, and the hand-off views.
On pass-18 the sign-off command passes lock, design, size, structure, bench, placement,
antenna, equiv, crossings, power, coverage, grid, parasitics, corners, DRC, IR, macros, gatesim,
rtl, routing, clocks, mutants, LVS and exceptions, and every hold check of every mode and
corner. The project's floorplan (but utilisation), hold-share, scan shift, scan capture,
scan-enable and four-state reset checks pass. Each supply pad reaches the core ring through a
strap of TopMetal fingers at most 25 um wide, so no TopMetal is wider than the 30 um that the
kit allows without slits.

The functional power workload, `+test=power`, runs a transform-coded update across all 90 tile
rows with every tile evicting a dirty one; its window is one video line in which the SDRAM has a
command in 94.0% of its cycles (57.6% reads for scanout, 31.7% write-backs). The shift window
opens after 1,320 shifts, once every chain holds random data.

Open (each is a row of `signoff/pending` with its figure):
- Setup misses by 0.516 ns at the slow corner (TNS -7.49 ns), 47 of the 49 misses a bank's read
  data (`A_DOUT` to `rdata`) and two from the lookup to a bank's `read_pending`.
- Electrical: 129 slew pins at the slow corner, the bond pads of the board-facing pads, which
  carry the pad's edge into the 8 pF board load (the check takes only macro and pad pins as
  exceptions); 37 capacitance pins at the banks' read data and two bank data-gate clocks.
- The sdc check's shift port items stay 'tool:'. The scan ports are timed from the clk_core pin
  on virtual clocks, as the specification's limits give their budgets, but sign-off takes their
  pin edge at a group clock's arrival at one of its clock gates (2.05 to 2.19 ns at the slow
  corner). Group clocks generated at the pin instead give the same paths but fail OpenSTA's
  check_setup with multiple clocks on every register. `scripts/check_scan_enable.tcl` (32 of 32
  ports against their group's edges at the pin) and sign-off's slack on the port paths stand in.
- The kit's extra DRC rules, which `scripts/check_drc_windows.py` runs on 27 windows of the eco
  GDS, find three recommended or grid rules, each inside cells that the layout places unchanged:
  Pad.kR (13,248: the bond pad cell's own 144 TopVia2 cuts under its opening, at each of the 92
  bond pads), Pad.d1R (180: the bond pads against the Activ of the kit's I/O cells and I/O
  fillers) and metal1_pin_Offgrid (3,888: Metal1 pin shapes off the 5 nm grid in the kit's I/O
  clamp cells and in an SRAM sub-cell). A bond pad without TopVia2 under its opening, or set
  apart from the I/O cell with exit metal, would be a cell of the project's own; none is drawn.
- The extra rules run on windows, not on the whole die: inside the pad band, 4.6 mm2 above and
  below the row of core windows is not checked against them. The sign-off command leaves them
  out at this size, and on a trial GDS of this die they had not ended after 3.6 hours.
- Utilisation is 56.96% against 53% +- 1. The palette decoder's second buffer added 1,024 flops.
- The transform figure reads 48.105 against 48.0. The engine takes 48 cycles a tile, and the
  measurement places each `host_irq` edge on the 20 ns host_clk grid over 22 extra tiles, so one
  grid step moves the figure by 0.109.
- The `sdram_clk` rows of the constrained check stay 'tool:': OpenSTA gives a generated clock on
  the bidirectional port no latency, so the clock stands on the pad pin. The flow's own timing
  from the pad pin stands in for those paths. They were last tried on release 1.0, with the same
  signoff (1.6d) and OpenROAD (26Q2) as pass-18.
- Six mutants survive (12, 14, 90, 101, 102 and 110 of this draw). None has a test, because none was seen at the pins
  from any input tried. The specification's survivors table gives the reason for each, and `runs/bench-3.rst` and
  `runs/bench-4.rst` record the searches (102 and 110 on this RTL).
- The functional power window draws 89.8 mW outside the pads, less than the 133.5 mW of
  release 1.0's power window, a transform burst, because the SDRAM-bound update holds the engines back for
  part of the line. It is the workload that the requirements name, but not the highest core
  power seen.
- The power test `+test=power` runs only in the power check, because the bench may have no more
  than twelve runs, so gatesim, mutants and CI do not run it.
- The shift power window's count of 1,320 shifts follows the chain length of this stitch (1,280
  flops) and must be raised by hand if the chains grow.
- The four-state reset check samples the first 8 us after the release, the early PRECHARGE ALL
  and the start of the 100 us wait, not the whole initialisation.
- The Liberty models of the hand-off lack arcs for the forwarded-clock interfaces.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur
(for `make model`, installed from Debian by the model's Makefile when missing). The IHP SG13G2
PDK is read from `$PDK_ROOT` and never copied into the repository.

The test command is `bash .ci/run`, which runs `make ci`: the bench, its mutants and its coverage
through `signoff`, the flow through global placement, `signoff run --early` on that database, the
floorplan and scan target check and the four-state reset check. On this machine `bash .ci/run`,
with make's NUM_CORES at 3 and no HOME, passed in 16.1 minutes from a fresh clone at 46e2fe0.
The later commits change only the window DRC check (which CI does not run), its pending rows and
the documents.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages; a stage reruns when the content of its inputs changes |
| `make cts`, `grt`, `route`, `final`, `gds`, `eco` | back-end stages, on the same rule |
| `make timing-place`, `timing-cts`, `timing-grt`, `timing-final` | timing of a stage's database, one corner a session, both modes |
| `make signoff` | the sign-off run on the eco variant's database, its shift-power variant and the project's own checks; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make bench`, `mutants`, `early` | `signoff` groups, each in its own folder under `build/signoff/` |
| `make check-floorplan`, `check-reset`, `check-scan-enable`, `check-scan`, `check-capture` | the project's own checks (`scripts/`) |
| `make check-drc-windows` | the kit's DRC deck with its extra rules on windows of the eco GDS: the pad band all round and a row across the core (`scripts/check_drc_windows.py`, with the Python in `$PYTHON_EXE`, which has the klayout module) |
| `make check-selftest` | each of those checks on broken copies of a routed database, a netlist, the SDC and the GDS, where each must fail (`tests/checks/`) |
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
