Pass-17
=======

Pass-17 is pass-16's layout built again from committed files, and the first sign-off run to read
the corrected open-item rows. The machine had been replaced, so ``/var/cache`` was empty. One
clean clone at 6b036cf (the RTL, constraints and flow of 3eea459; later commits changed only the
testbench, the documents, the pending rows and the checks' tracing depth) was built with an empty
build folder by ``make place`` and then ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
Before the sign-off steps started, the clone was pulled to f4042f5, which changed only the
specification, the run records and the pending rows.

A second ``make`` was started by mistake while the first was still repairing placement timing.
It found ORFS's own ``3_place.odb`` (written before the repair step) and began the clock tree on
it. It was stopped within a minute, before writing any database, and its tree log was removed.
The build then went on from the repaired placement.

Flow
----

Every stage figure equals pass-16's, so the flow repeats exactly at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass-16
     - Pass-17
   * - shift hold before repair, fast
     - -2.20 ns
     - -2.195 ns
   * - global route
     - 0 overflow, 12.81 m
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

Synthesis to the eco variant's GDS took about 3 hours on 8 threads, with a CI run and a bench
mutants run beside it for part of the time.

Sign-off
--------

``make signoff`` ran the sign-off run (``--record``), its shift-power variant and the project's
checks, two at a time. The sign-off run ended with **SIGNOFF OPEN** after 85 minutes: 24 checks
passed, and slack, electrical, sdc, constrained and goals failed only on their rows of
``signoff/pending`` (the lines are in ``pass-17/signoff.txt``). Every figure that the run wrote to
``runs/signoff.csv`` equals pass-16's, so that file is unchanged, and the layout picture is the
same file byte for byte::

   OPEN  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.51562 ns, ...g_bank[2].u_bank.u_macro/A_DOUT[19]
           to ...g_bank[2].u_bank.rdata[19]$_DFF_P_/D; 49 of 42986 endpoints miss, by 7.487 ns in all
   OPEN  sdc          29 of 31 items passed
           fail input_delay/shift: sdram_dq[0], ... [-2.052, 7.948] ns against the pin edge at slow_1p08V_125C
   PASS  clocks       27 of 27 items passed
   SIGNOFF OPEN fbd_chip (not signed off): 24 passed; open: slack, electrical, sdc, constrained, goals

The clocks check passes now that the stale row is gone. The shift power run and the project's
checks read as on pass-16: shift power 234.4 mW with 0.45% and 0.51% of drop, scan shift 20,608
bits with 0 errors, scan capture 0 errors, scan enable 17 of 17 items, four-state reset 0
unknown samples, hold buffers 1.79%, chain balance and coverage pass, utilisation 56.96% (a miss).
The floorplan check's chain tracing, raised to 40 buffers after pass-16, passes in the make run.

Shift port pin edge
-------------------

The sdc check reads the shift scan ports' delays, which the constraints put on virtual clocks at
the clk_core pin, about 2.1 ns early. A run of ``signoff --only sdc`` on the base layout
(``6_final.odb`` before the eco stage) gave 2.053, 2.077 and 2.189 ns for groups 0, 2 and 3, and
its timing data lists the arrival of each group clock at every one of its origins, the clock-gate
outputs. Each of the three values equals the arrival at the last gate that the SDC lists for that
clock (for example ``u_core.u_xform_dec.u_rows.g_entry[7].u_cg_entry`` at 2.1889 ns for group 3).
The whole run on the eco layout reads 2.052, 2.177, 2.075 and 2.188 ns for groups 0 to 3. So
sign-off takes the pin edge of these ports at one clock gate's output, while the specification's
limits count the shift port budgets from the shift clocks at the clk_core pin.

We tried to satisfy both by generating the group clocks at the clk_core port and stopping each at
the other groups' gates with ``set_sense -stop_propagation``. On the placed database every path
and slack we compared was the same as with the virtual clocks, but OpenSTA's ``check_setup`` then
reported 20,906 register pins with multiple clocks, which the constrained check fails. The
virtual clocks therefore stay. Both sdc items are rows of ``signoff/pending`` with a reason
starting 'tool:'. ``scripts/check_scan_enable.tcl`` (32 of 32 ports against their group's edges
at the pin) and sign-off's slack on the port paths stand in. The sdram_clk 'tool:' rows were not
tried again, since signoff (1.6d) and OpenROAD (26Q2) are the versions of the pass-15 retry.

Hand-off
--------

``make handoff`` ran after the sign-off run, in one piece (exit 0, about 9 minutes), and wrote the
views, the three Liberty models (each with parasitics on all 113,758 routed nets) and the reports
into ``build/handoff``.

Not checked
-----------

No ``--release`` run was made. The trial constraints with the group clocks at the pin were timed
only on the placed database with ideal clocks and with ``clock_tree_built`` set, not through a
whole sign-off run.
