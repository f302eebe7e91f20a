Pass-18
=======

Pass-18 is pass-17's layout with the ten supply pad straps redrawn as TopMetal fingers, and the
first run of the project's check of the kit's extra DRC rules on windows of the GDS. The machine
had been replaced, so ``/var/cache`` was empty. The build folder of ``/work/main`` was started
empty: ``make synth``, ``make floorplan`` (with the strap change of 5aa1be8 in the working tree),
``make place`` and then ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. The RTL,
constraints and stage rules are those of 5aa1be8; 37fa752 added the check and its make step, and
the sign-off steps read the Makefile, the check and ``signoff/pending`` of that commit's working
tree.

Slits on the pad straps
-----------------------

Each core supply pad reaches the core ring through a strap. Pass-17 drew each strap as one
rectangle on TopMetal2 (and TopMetal1 under the VDD ring on the north and south sides), 65 um
wide at the VDD pads and 36.38 to 46 um at the VSS pads. The kit's extra rules (the deck
``sg13g2_maximal.drc``) require slits in TopMetal1 and TopMetal2 wider than 30 um (Slt.c.TM1,
Slt.c.TM2). The sign-off configuration sets ``extra_rules = false``, as a release of this size
does, so the sign-off DRC never ran those rules.

To see the fault, the floorplan database of the old grid (``flow/pdn.tcl`` of 281488c) was
streamed to GDS without seal ring and fill, and ``scripts/check_drc_windows.py`` ran on two
windows of the north band. The window over ``u_pad_vss_north0`` marked Slt.c.TM1 at
(2333.12, 3154.86) and Slt.c.TM2 at (2333.12, 3191.0); the window over ``u_pad_vdd_north0``
marked Slt.c.TM2 over the strap, (1015.5, 3139.72) to (1080.5, 3225.5).

``flow/pdn.tcl`` now splits each strap into parallel fingers of at most 25 um, 3 um apart, each
with its own TopVia2 arrays onto the pad bus, between the two strap layers and onto the ring.
The floorplan log reads:

.. list-table::
   :header-rows: 1

   * - Pads
     - Window
     - Fingers
     - Metal
   * - five VDD pads
     - 65.0 um
     - 3 of 19.66 um
     - 58.98 um
   * - ``u_pad_vss_east0``, ``u_pad_vss_north0``
     - 46.0 um
     - 2 of 21.5 um
     - 43.0 um
   * - ``u_pad_vss_south0``
     - 36.38 um
     - 2 of 16.69 um
     - 33.38 um
   * - ``u_pad_vss_west0``, ``u_pad_vss_west1``
     - 38.38 um
     - 2 of 17.69 um
     - 35.38 um

Every strap keeps at least 20 um of metal, the floor that ``flow/pdn.tcl`` enforces.
``pass-18/strap_vdd_north0.png`` and ``pass-18/strap_vss_north0.png`` show two of them in the eco
GDS (``make strap-views``).

Flow
----

The straps lie outside the core, and every stage figure inside it equals pass-17's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass-17
     - Pass-18
   * - shift hold before repair, fast
     - -2.195 ns
     - -2.195 ns
   * - global route
     - 0 overflow, 12,810,247 um
     - 0 overflow, 12,810,247 um
   * - routed, extracted (setup / TNS / hold)
     - -0.98 / -4.36 / -0.28
     - -0.98 / -4.36 / -0.28
   * - eco round 1
     - -0.91 / -16.34 / -0.03
     - -0.91 / -16.34 / -0.03
   * - eco round 2 (written)
     - -0.52 / -7.49 / 0.00
     - -0.52 / -7.49 / 0.00

The layout picture written by ``flow/place_views.py`` from the eco database is byte for byte
``doc/layout.png``. Synthesis to the eco GDS took about 3.5 hours on 8 threads, with the
window checks of this record beside it.

Extra rules on windows
----------------------

``scripts/check_drc_windows.py`` cuts 27 windows out of the GDS: the pad band from the die edge
to 200 um inside the pads (521.46 um deep) all round, in 22 tiles, and a row of five tiles 600 um
high across the middle of the core, the bank column's SRAMs included. Each window is cut with a
40 um margin and checked flat by the kit's ``run_drc.py`` with the main deck and the extra rules,
without the density rules, and a marker counts for the window that holds its centre. The windows
cover 7.71 of the die's 12.30 mm2: all of the band and 1.48 of the 6.08 mm2 inside it.

``make signoff`` ran the check on the eco GDS (``check-drc-windows``, six windows at a time,
about 61 minutes; the two core windows over the bank column took 45 and 35 minutes, the others
3.5 to 21 minutes). It read **MISS**: 17,316 markers in 27 windows, every one on a rule that
``signoff/pending`` lists, and every window with a result::

   rule Pad.d1R: MISS ... 180 markers
   rule Pad.kR: MISS ... 13248 markers
   rule metal1_pin_Offgrid: MISS ... 3888 markers
   check_drc_windows: MISS 17316 markers in 27 windows (17316 on rules listed in pending), 0 windows without a result

No Slt marker and no other rule was found. The three core windows without SRAMs had no marker at
all. In that run each window's own line still read FAIL where its markers were all on listed
rules; the script now reads MISS there, as its summary does. The make run started the check only
after the other sign-off steps, because the make had expanded its list of steps before the check
was moved to the front.

On the base layout (``6_final.gds`` before the eco stage, streamed with seal ring and fill outside
the make run) the same 27 windows gave the same three rules: Pad.kR 13,248, Pad.d1R 180 and
metal1_pin_Offgrid 3,888 (1,864 in the band and 2,024 in the two core windows over the bank
column), and nothing else.

Every counted marker was traced to the cells that hold shapes at its place:

- Pad.kR: all in the bond pad cell (``bondpad_70x70`` of the flow's platform), which carries 144
  TopVia2 cuts under its own passivation opening: 144 markers at each of the 92 bond pads.
- Pad.d1R: at the bond pads' inner edge, against the Activ of the kit's I/O cells and I/O fillers
  (``sg13g2_Clamp_N15N15D``, ``sg13g2_DCNDiode``, ``sg13g2_Clamp_N43N43D4R`` and the pad cells).
- metal1_pin_Offgrid: in the kit's I/O clamp cells ``sg13g2_Clamp_P15N15D`` and
  ``sg13g2_Clamp_N15N15D`` (744) and in the SRAM sub-cell ``RM_IHPSG13_1P_BLDRV`` (3,144). The
  kit's own ``sg13g2_io.gds`` has these Metal1 pin shapes off the 5 nm grid, for example
  (2.427, 7.781; 4.005, 8.069) in ``sg13g2_Clamp_N15N15D``.

All three are rows of ``signoff/pending`` under ``drc_windows/``, so the check reads MISS. Two
rules are not counted, and the check prints each: Pad.fR (the kit's bond pad against its I/O
cell, as the sign-off command notes it) and Seal.n (a window holds a piece of the seal ring,
never a ring; the sign-off DRC runs that rule of the main deck on the whole die).

``make check-selftest`` has a case for the check: a TopMetal1 plate of 45 x 60 um drawn into the
base GDS at (322.5, 1753.92). The check then failed with Slt.c.TM1 at the plate (484 s), as the
case requires.

Sign-off
--------

The sign-off run inside ``make signoff`` was killed by the kernel's out-of-memory killer at
about 4,350 s, after its sdc check, when it held 17 GB beside the window check's SRAM windows
(up to 4.5 GB each) and a CI run; every check it had finished read as on pass-17. It left no
report. It was started again by hand with the same command line, ``signoff run
signoff/fbd_chip.toml -j 8 --record --out build/signoff/fbd_chip``, with nothing else running,
and ended with **SIGNOFF OPEN** after 82 minutes: 24 checks passed, among them DRC (3 of 3
items, on the finger straps), LVS (28 of 28), routing, antenna, parasitics, grid, IR, clocks,
gatesim and mutants, and slack, electrical, sdc, constrained and goals failed only on their
rows of ``signoff/pending``. Every figure that it wrote to ``runs/signoff.csv`` equals pass-17's,
so that file is unchanged (the lines are in ``pass-18/signoff.txt``)::

   OPEN  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.51562 ns, ...g_bank[2].u_bank.u_macro/A_DOUT[19]
           to ...g_bank[2].u_bank.rdata[19]$_DFF_P_/D; 49 of 42986 endpoints miss, by 7.487 ns in all
   PASS  drc          3 of 3 items passed
   PASS  lvs          28 of 28 items passed
   SIGNOFF OPEN fbd_chip (not signed off): 24 passed; open: slack, electrical, sdc, constrained, goals

The 'tool:' rows were read again by this run: the shift port pin edges are 2.052, 2.177, 2.075
and 2.188 ns for groups 0 to 3, as on pass-17, and the ``sdram_clk`` items of the constrained
check fail as before. Functional power is 425.8 mW with 0.374% drop on VDD and 0.424% on VSS.
The shift power run of ``make signoff`` (its own process, not killed) passed with 234.4 mW,
0.457% on VDD and 0.519% on VSS, a little above pass-17's 0.45% and 0.51% as rounded there.

The project's checks in ``make signoff`` read as on pass-17: scan shift, scan capture, scan
enable, four-state reset, hold buffers 1.79%, chain balance and coverage pass, and utilisation
is 56.96% (a listed miss). The make run ended with an error only because its sign-off step had
been killed.

A run of the window check by hand on the eco GDS, started before the make's own run, was
stopped after ten windows so that the make's run had the cores; it is not counted.

``make handoff`` was not run on pass-18.

Not checked
-----------

- The extra rules ran on 27 windows, not on the whole die: 4.6 mm2 inside the band (the parts above
  and below the row of core windows) were not checked against them.
- The windows were checked without the kit's density rules, which judge a whole die; the
  sign-off DRC runs them on the whole die (``density.log`` in its folder).
- No ``--release`` run was made.
