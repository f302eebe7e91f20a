Capture 1: scan capture simulation
==================================

``make check-capture`` (``scripts/check_scan_capture.sh``) writes the netlist of a stitched
database, traces the 16 chains from their scan-in pads to their scan-out muxes against the stitch
report, and simulates the tester's sequence from the specification with the kit's cell models and
10 ps on every Q: load at 100 MHz, a 40 ns stop, scan_en low with new DQ and host inputs, 100 ns,
one capture frame of four 25 ns pulses, 100 ns, scan_en high, 40 ns, unload. scan_en reaches the
flops late by its slowest path at the slow corner, measured on the placed database. A zero-delay
run of the same netlist loads the flops directly, runs the same frame and reads them back, and
every captured bit is compared. Each gate and each flop must see its group's clock exactly once
in its slot, and no edge, scan_en change or input change may fall in a quiet window. It runs
twice, with every functional enable forced to 1 and with the enables that the pattern sets.

Runs on pass-11's databases at 51cacf6, about 5 minutes each:

==============================  ================================  ================================
Database                        forced enables                    functional enables
==============================  ================================  ================================
3_3_place_gp (scan_en 8.79 ns)  19,502 bits, 7,766 changed,       170 gates open, 6,535 flops,
                                1,352 unknown, 0 errors, PASS     1,998 changed, 0 errors, PASS
4_cts (scan_en 7.23 ns)         same figures, PASS                same figures, PASS
==============================  ================================  ================================

``clk_shift0`` to ``clk_shift3`` pulsed once each, at 0, 25, 50 and 75 ns into the frame, on 69,
86, 73 and 98 gates.

Broken inputs (``tests/checks/selftest.py --only capture_wrong_phase capture_early_scan_en``,
on 3_3_place_gp), both failed as required:

.. code-block:: text

   u_core.u_clock_reset.u_cg_core.u_phase_and takes capture_open[0] instead of capture_open[3]
   clock error: gate 0 of group 3, enable 1, pulsed 1 times, the last 0.0 ns into the frame
   ... 15 flop clock errors, 1 gate clock errors, 0 sequence errors
   scan capture FAIL

   +scan_en_lead_ns=5
   sequence error: clock edge at 48955.0 ns, 5.0 ns after a scan_en or input change, 100.0 ns required
   data error: chain 0 position 4 captured 0, zero-delay run 1
   ... 5225 data errors ... 4 sequence errors
   scan capture FAIL

What it does not show: capture timing (only the 10 ps on Q), which stays with the capture SDC in
sign-off; the unknown bits from the SRAMs are compared only as unknown; the zero-delay run shares
any fault of the netlist, so a wrong phase shows only in the clock checks; one pattern (seed 1)
and one frame are run; no broken case covers scan_en changing too soon after a clock edge, or the
functional-enable run. The run on the final database is part of ``make signoff``.
