Trials 15
=========

These trials ran beside pass-15 on copies of its databases, at commits after 470dfc0. None of
them is in pass-15 itself.

Capture and read-return gates
-----------------------------

Pass-14 missed capture hold by 3.40 ns at read_data's 16 pins. The shift-group report of a
global placement at 2407bbc (the stitch before 470dfc0, built by this session's CI run) put both
``u_cg_capture`` and ``u_cg_return`` on ``scan_phase_enable[3]``, so in capture the two gates
passed the same test-clock edge, with the read return's delay cells between them. At 470dfc0
the stitch gave them groups 3 and 1, and pass-15's tree stage found no capture-hold miss at
read_data (the read return again used nine delay cells). The change is in pass-15.

SDRAM output hold
-----------------

``flow/output_hold.tcl`` (committed after pass-15 started) was run in the read return's
slow-corner session on a copy of pass-15's finished tree database (``4_cts.odb``):

.. code-block:: text

   output_hold: sdram_dq[3] hold -0.043 -> 0.528 ns with a cell at _200417_/B_N, setup 10.500 ns
   output_hold: sdram_dq[7] hold 0.134 -> 0.701 ns with a cell at _200403_/B_N, setup 10.411 ns
   output_hold: 7 delay cells

Every cell went in front of the test-mode AND of a DQ output enable, whose setup keeps more
than 10 ns. The step was not carried on to a routed database.

SRAM clock delay in the eco rounds
----------------------------------

A copy of pass-15's build folder, routed and extracted, went through ``make eco`` on 6 threads
with ``flow/sram_balance.tcl`` in each round. That version moved a port by one whole delay cell
at a time (about 0.55 ns at the slow corner). The first round moved three banks:

.. code-block:: text

   g_bank[0] A_CLK inputs -1.435 ns, reads 0.055 ns, +1 delay cell, inputs -0.930 ns, reads -0.513 ns
   g_bank[2] A_CLK inputs -0.632 ns, reads 0.256 ns, +1 delay cell, inputs -0.182 ns, reads -0.324 ns
   g_bank[6] A_CLK inputs 0.114 ns, reads -0.584 ns, -1 delay cell, inputs -0.455 ns, reads 0.037 ns

=========================  =====================  =====================
Eco stage timing           pass-15                with sram_balance
=========================  =====================  =====================
routed                     -1.43 ns, TNS -62.39   (the same database)
round 1                    -0.85 ns, TNS -55.17   -0.72 ns, TNS -23.46
round 2                    -0.63 ns, TNS -48.66   -0.61 ns, TNS -20.50
failing endpoints, r2      135, banks' reads      73, banks' reads
=========================  =====================  =====================

After round 2 every miss in both is a bank's read data (``A_DOUT`` to ``rdata``). Bank 4 stayed
behind three cells with reads at -0.65 ns, because one cell less would have left its inputs
worse than that. The committed step therefore also tries a shorter delay cell in place of the
last one (``dlygate4sd2`` or ``sd1``), and picks the length of a new one. That version was run
only on the tree database, with its threshold raised so that every port was tried, where it
moved bank 4 from inputs -0.190 / reads -0.597 ns to -0.498 / -0.271 ns with a ``sd2`` in place
of its last cell. The trial's GDS and final report were stopped to free memory for sign-off.

sdram_clk on its port
---------------------

With the generated clock moved from the pad pin to the ``sdram_clk`` port, ``signoff run
--early`` on pass-15's global placement passes the three constrained items of the 'tool:' rows.
``signoff run --only constrained,slack`` on pass-15's eco variant with that SDC gives DQ output
setup -9.78 ns and functional hold -5.12 ns at read_data, because the clock on the port has no
latency once propagated. The rows stay.
