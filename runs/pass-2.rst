Full pass 2
===========

This pass carries the changes that pass-1 and the cts-1 database called for, and is the first to
reach detailed routing and sign-off. It is ``make signoff`` with the flow as of 486a982, from
synthesis, in a build of its own. It ran with 6 threads up to the global route and with 10 from
detailed routing on, every stage at one thread count. Figures after the tree are from ``make
timing-cts`` (4 threads, one corner a session, placement parasitics) unless a line names a
step's own log.

What changed
------------

- The core side went from 2,540.16 to 2,721.6 um, for 53% utilisation of the final database.
- ``flow/read_return.tcl`` balances the SDRAM read return after the tree, one corner a session.
- ``flow/shift_hold.tcl`` repairs shift-mode hold after the tree, with the SRAM inputs left out.
- A chain that starts on a falling-edge flop gets a lockup latch at its head.
- Functional mode bounds every chain link by one core period without clock latency.
- Antennas are repaired after detailed routing only.

The read-return step first stopped on two tie cells that synthesis names after the capture
registers (fixed in 486a982). The tree's database (``4_1_cts.odb``) was kept, the read-return and
shift-hold steps were run again by hand with the cts rule's own commands, and ``make signoff``
then went on from the global route.

The read-return step stopped at 11 delay cells, when one more would have made the paths that
``read_data`` launches worse than the transfer (``pass-2/read_return.txt``). The capture clock
came back at 19.05 ns at the slow corner, 2.3 ns later than on cts-1, because the larger die
lengthens the pad street and the forwarded clock follows its launch registers to 7.06 ns.

==============================  ===========  ==========  ==========
Read return (ns)                slow before  slow after  fast after
==============================  ===========  ==========  ==========
captured -> read_data, setup    -7.60        -0.49       +4.21
captured -> read_data, hold     +14.41       +6.76       +3.71
read_data launches, setup       +4.65        -0.41       +4.99
sdram_dq -> captured, hold      -1.62        +0.12       +1.07
==============================  ===========  ==========  ==========

Placement, tree and global route
--------------------------------

The placement repair ended with four endpoints: two were the new head latches' D pins, reached
from sdram_dq in functional mode (-4.73 ns), which the functional constraints do not yet cut. The
tree step put delay cells at 79 clock gates as before and the hold repair inserted 2,764 buffers
(4.0% of cell area). The global route ended without overflow after 4.6 minutes, on a 29.2%,
23.4%, 11.3% and 4.1% use of Metal2 to Metal5 (``pass-2/grt_congestion.txt``).
``scripts/check_floorplan.py`` passes every item on the global-route database, with 52.68%
utilisation, and ``make check-scan`` on that database's netlist shifts 19,442 bits through the 16
chains with no data error and no register taking a wrong number of edges (962 s).

==============================  ==============  ==============
After the tree                  pass-1 (cts-2)  pass-2 (cts-3)
==============================  ==============  ==============
clk_core, worst real path       -1.88           -1.35
clk_core, bank read data        -1.41 (512)     -0.86 (311)
clk_mem, read return            -6.50           -0.49
head latches from sdram_dq      none            -7.93 (2)
scan-data pins (functional)     -3.23           -1.89 (1)
Setup TNS (slow)                -478            -124
Hold WNS (fast)                 -0.03           -0.02
Shift setup (slow)              -7.92           0.00
Shift hold (fast)               -1.30           -2.42 (1)
==============================  ==============  ==============

The unit tables are in ``pass-2/cts_units_*.txt``. The remaining shift hold miss is the head
latch of chain 9, whose D pin the hold repair does not pad.

Timing at the global route
--------------------------

``make timing-grt`` (4 threads, one corner a session, global-route parasitics) shows what the
routed database is likely to start from. The read return and its launches now read -0.42 ns at
worst (``u_sdram_phy -> u_mem_bridge``), but the tile cache's lookup and bank paths lose about
0.7 ns against placement parasitics, and the bank SRAMs' data inputs miss hold at the fast
corner on 423 endpoints. There the bank's clock pin comes 0.6 ns after the data. Of the three
delay cells that ``flow/clock_balance.tcl`` put in front of bank 4's clock pin for its input
setup, the first stands beside the pin and is fed over the long wire from the tree's leaf, and
it takes 1.22 ns at the fast corner (0.27 ns for the next).

==============================  ==============  ===================
pass-2 (ns)                     after the tree  at the global route
==============================  ==============  ===================
clk_core, lookup                -1.35           -2.05 (106)
clk_core, bank read data        -0.86 (311)     -1.74 (332)
read_data launches              -0.41           -0.42 (9)
SDRAM, video, host pins         +1.56, +2.56,   -0.31, -0.60, +0.07
                                +0.23
Setup TNS (slow)                -124            -354
Hold WNS (fast)                 -0.02           -0.86 (bank A_DIN, 423)
Hold TNS (fast)                 -0.02           -183
Shift hold (fast)               -2.42 (1)       -1.74 (head latch), -0.86 (bank A_DIN)
==============================  ==============  ===================

The unit tables are in ``pass-2/grt_units_*.txt``. The head latches' scan-in paths still read
-7.61 ns in functional mode at this stage, as they were not yet cut.

Detailed route
--------------

The route stage ran on 10 threads: pin access took 10.6 minutes, and each of the first two
rounds about half an hour. The stage allows ten rounds. Most violations are shorts and spacing
on Metal2, where the cells' pins are reached; Metal1 carries no signal wire, and Metal4 and Metal5
carry a quarter of the wire.

=====================  ========  ========  ======  ======  ======
Violations after       total     Metal2    Metal3  Metal4  Metal5
=====================  ========  ========  ======  ======  ======
round 1                72,329    52,501    14,084  3,513   1,713
round 2                32,518    29,895    2,084   310     226
round 3                28,381    25,996    1,817   370     195
=====================  ========  ========  ======  ======  ======

Wire after round 3: 9.29 m in all, 3.10 m of it on Metal2. The count falls slowly after round
2, so ten rounds will not clear it. The RUDY map of the same placement (``pass-2/rudy_grt.png``,
``flow/place_views.py`` on ``5_1_grt.odb``: 5.0% of the 20 um bins over 1.0, the 99th
percentile at 1.25) is hottest just east of the bank column, where the tile cache's logic sits,
and over the cluster by the tag store in the south-west, while the east of the core and the
south are nearly empty (layout picture in ``doc/layout.png``). The global placement packs the
logic to its 0.55 target density in the middle of a core that is sized for the final database,
so the next placement should spread those two regions (a lower density or cell padding there)
before the route is tried again.

The route was still running at the end of the session, so this pass has no routed database,
GDS or sign-off run yet.
