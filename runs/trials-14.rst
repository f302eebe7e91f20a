Trials on pass-13's databases before pass-14
============================================

Each change that pass-14 carries was judged first on a database of pass-13 (flow at 3a8de08,
sign-off at f431884), in worktrees and build folders outside the repository. Timing figures are
from ``flow/report_timing.tcl`` (one corner a session) or from OpenSTA sessions that read the
same libraries, database and the corner's SPEF; the clock-pin slew figures are the typical
corner on placement parasitics, which only compares one tree with another (sign-off reads the
extracted ones).

DQ output setup (read, then an RTL change)
-------------------------------------------

Pass-13's sign-off had every DQ pin 0.25 ns short of setup at all three corners. The worst path
(``sdram_dq_out[15]`` at the slow corner, ``sdram_dq_out[13]`` at the fast one), read from the
sign-off run's ``setup.rpt`` and from an own session on the eco variant's database and SPEF:

=====================================================  ==============  ==============
                                                        slow            fast
=====================================================  ==============  ==============
``clk_mem`` pad, falling edge (launch)                  0.92 ns         0.62 ns
``clk_mem`` pad, rising edge (forwarded clock)          0.16 ns         0.06 ns
launch gate's GCLK to the DQ register's clock pin       1.53 ns         0.73 ns
launch gate's GCLK to the delay line's tap              0.94 ns         0.40 ns
delay line (three ``dlygate4sd3_1``)                    1.70 ns         0.75 ns
lag from the forwarded edge to the data at the pin      5.61 ns         5.55 ns
allowed lag (period - 4.5 ns - 0.3 ns uncertainty)      5.2 ns          5.2 ns
output hold, worst pin (sign-off)                       1.31 ns         3.04 ns
=====================================================  ==============  ==============

The falling edge's slower pad and the launch registers' own clock inverters and far-leaf
repeaters are not on the line's tap. The line now has six cells (``rtl/clock_delay.sv``, a69f922):
from the library's tables the three added cells (``sd3``, ``sd2``, ``sd1``) take about
1.07 ns (slow) and 0.48 ns (fast) off the lag, which leaves an estimated 0.8 / 0.2 ns of setup
and 0.24 ns of output hold at the slow corner. Moving the tap to the latest leaf was read as
well (0.44 ns at the slow corner, 0.21 ns at the fast one, not enough alone at the fast corner)
and not taken. Pass-14 is the first run with the new line. The bench passed with it (17 of 17
items, 28 s).

Eco round with buffers beside small drivers of long wires
---------------------------------------------------------

A third eco round on pass-13's ``eco_round2.odb`` and its SPEF, with ``flow/wire_drivers.tcl``
(margin 0.1 ns, edges over 0.35 ns, wires over 80 um), against the third round by hand without
it that pass-13's record gives:

=========================================  =================  ==================
eco round 3 on pass-13's round 2            without (pass-13)  with wire drivers
=========================================  =================  ==================
slow corner, worst setup (func)             -0.50 ns           -0.23 ns (clk_core)
slow corner, TNS (func, DQ pins included)   --                 -2.50 ns
fast corner hold (func)                     met                met (TNS 0.00)
shift mode, both corners                    met                met
buffers added beside drivers                0                  8
=========================================  =================  ==================

The A_ADDR path to bank 0 left the top of the list; the worst path then ended at bank 2's
``read_pending`` behind an ``inv_2`` with a 0.347 ns edge on 407 um, so the flow takes edges
over 0.3 ns (1a9ff36).

Clock tree: fanout, trunk nets and clock-pin slew
-------------------------------------------------

The tree stage again on pass-13's ``3_place.odb`` (identical to pass-12b's), with the tree at
250 um and the gate step as on pass-13, 4 threads:

===========================================  ===========  =========  ==========  ===========  ==========
tree stage                                    setup WNS /  fast hold  hold cells  clock nets   clock pins
                                              TNS (ns)     WNS (ns)               over fanout  over 150 ps
                                                                                  8            (worst)
===========================================  ===========  =========  ==========  ===========  ==========
pass-13's flow (cts-2)                        -0.39 /      -0.09      661         26           52 (711 ps)
                                              -3.46
same, ``-sink_clustering_levels 2``           --           --         661         26           --
``clock_nets.tcl``, splitting only            -0.39 /      -0.09      665         0            26 (527 ps)
                                              -4.07
``clock_nets.tcl`` (8da1d36)                  -0.25 /      -0.08      446         0            0 (98 ps)
                                              -1.50
===========================================  ===========  =========  ==========  ===========  ==========

With the second clustering level the builder's log and hold count were those of the run
without it, so it was not read further. In the last run the script moved 194 registers from
nets of 300 um and more to the nearest leaf on the same net, gave 710 more that had no leaf
beside them 355 leaf buffers of their own (such as four memory-bridge registers on a 2,353 um
net of ``mem_gclk``), and split the 26 nets over fanout 8 with 58 buffers.

Clocks check: the SDRAM launch registers
----------------------------------------

``signoff run --only clocks`` on pass-13's build, with a trial ``[[timing.offset]]`` entry each:

======================================================  ================================  ===========
entry                                                    clk_mem port skew (slow / typ /    clocks items
                                                         fast, 0.5 ns allowed)              passed
======================================================  ================================  ===========
none (pass-13 sign-off)                                  1.57 / 1.13 / 0.88 ns, 50 of 50    17 of 27
``captured*`` (16 registers)                             unchanged                          17 of 27
``sdram_*`` and ``g_dq_oe*`` of ``sdram_phy`` (50)       passed at every corner             20 of 27
======================================================  ================================  ===========

The 50 port registers of ``clk_mem`` are the falling-edge launch registers, which stand 1.1 to
1.6 ns from the clock's mean arrival by design. The second entry is in the sign-off
configuration (704de66). The items left were the clock-pin slew (71 pins) and the shift port
skew of ``read_data[10]`` and ``stage_dq_out[6]``, which the tree script and the scan stitch's
head rule (2c271d3) address on pass-14.

Hand-off views
--------------

``make handoff`` on pass-13's build stopped in ``flow/handoff/reports.py``: the sign-off run has
no ``output_hold`` item for capture mode. With the missing item written as such (7bdaa37) it
built every view in about 3 minutes: GDS 318 MB, LEF 13 kB, netlists 18.8 MB and 22.2 MB (with
supply pins), a Liberty model of 50 kB and a SPEF of 153 MB for each corner, the three SDC
files and the timing and IR reports.
