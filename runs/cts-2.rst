Clock tree run 2: distance between tree buffers
===============================================

These runs build the clock tree again on pass-12b's placed database (``3_place.odb`` of the
flow at b2cdd57, copied unchanged), with the clock tree stage of aac8c55 and only the tree
builder's arguments changed through ``CTS_ARGS`` (4 threads each). Figures are from
``flow/report_timing.tcl`` on each ``4_cts.odb`` (functional constraints, one corner a session,
placement parasitics), the same script that ``make timing-cts`` runs; the hold-cell counts are
the ``RSZ-0032`` lines of the tree step's log.

Cause
-----

On pass-12b the worst setup path after the tree (``u_tags.read_pending``, -1.74 ns) launched
from the lookup's gated registers at 5.91 ns and was caught by the tag store's register at
3.15 ns. Between the pad and the clock gates, and again below each large gate, the tree strung
single-fanout ``sg13g2_buf_16`` every 100 um (``clkbuf_1_0_0`` to ``clkbuf_1_0_4`` and so on),
each about 0.13 ns at the slow corner with 0.05 pF of load: 3.0 ns from the pad to the lookup's
gate and 2.5 ns more below it. clk_core's sinks spread from 2.70 to 6.50 ns.

Runs
----

==========================================  ========  ========  ==========  ==========  ==========
tree builder arguments (besides clustering   setup     setup     clk_core    hold cells  clock
of 8, clock-net repair)                      WNS (ns)  TNS (ns)  latency     after tree  buffers
                                                                 (ns)
==========================================  ========  ========  ==========  ==========  ==========
``-distance_between_buffers 100``             -1.74    -104.52   2.70-6.50   1,840       8,135
(pass-12b, the flow's setting until now)
``-distance_between_buffers 100               -1.74    (stopped  --          --          --
-balance_levels``                                      at 776
                                                       repair
                                                       iterations)
``-distance_between_buffers 250``             -1.29     -17.45   2.19-5.15   923         7,796
``-distance_between_buffers 250               identical to the line above, iteration for iteration
-balance_levels``                             (stopped once that was seen)
``-distance_between_buffers 400``             -1.14     -14.43   2.00-4.99   2,072       6,333
==========================================  ========  ========  ==========  ==========  ==========

Fast-corner functional hold met after the tree's hold repair in each run (TNS 0.00).
``-balance_levels`` changed nothing at either distance.

Decision
--------

The flow builds the tree at 250 um (``flow/backend.mk``). At 400 um setup is 0.15 ns better but
the hold repair inserts 2,072 cells, more than twice as many, and hold cells on shared stems
are what cost setup in the eco rounds on pass-9 and pass-12b. The worst path is the same at
every distance: the lookup's registers still launch about 2.1 ns after the tag store's
``read_pending`` is clocked (4.80 against 2.69 ns at 250 um), and its data path through long
wires takes 6.7 ns.

Capture hold on the same tree database
--------------------------------------

``flow/capture_hold.tcl`` on pass-12b's ``4_cts.odb``: at the slow corner 26 register data pins
missed capture hold (worst ``u_clock_reset.u_sync_mem.meta``, -2.12 ns), each got 2 to 5 delay
cells within its functional room, and none missed after. The fast-corner session then found 15
(worst -0.18 ns) and left none.

Clock gates moved to their registers' paths, and the output repair
-------------------------------------------------------------------

At 250 um the worst paths still came from the depth below the gates: the tag store's
``read_pending`` sits alone under ``u_tags.u_cg_free`` and was clocked 2.1 ns before the lookup's
1,039 registers launched into it. ``flow/gate_balance.tcl`` (sourced by ``after_cts.tcl`` with the
repair session's exceptions in place, just before the setup repair) finds the clock gates above
failing register inputs and puts ``sg13g2_buf_2`` in front of each gate's CLK pin, one at a time,
while the worse of its registers' input and launched paths improves and its inputs have less than
0.2 ns. ``flow/read_return.tcl`` now also repairs, in its slow-corner session with every path
captured by another clock left out, the output paths of the forwarded-clock interfaces, which
neither the tree stage's repair nor the eco rounds see (they load both corners and leave those
paths out).

Run on the same placed database with the stage of the commit that follows (4 threads), timed as
above:

==========================================  ========  ========  ===========  ==========
run                                          setup     setup     hold, fast   hold cells
                                             WNS (ns)  TNS (ns)  (ns)         after tree
==========================================  ========  ========  ===========  ==========
pass-12b's tree (100 um)                      -1.74    -104.52   met          1,840
250 um                                        -1.29     -17.45   met          923
250 um, gates moved, outputs repaired         -0.39      -3.46   -0.09        661
==========================================  ========  ========  ===========  ==========

The step moved 16 of the 20 gates above failing inputs, with 3 to 16 buffers each (tree log:
``u_tags.u_cg_free`` -1.56 to -0.17 ns with 16; ``u_cmd_parser.u_cg_control`` -0.69 to +0.25
with 11; the palette's geometry and payload gates -1.31 to +0.11 with 16). The setup repair then
ended at -0.055 ns in its own session. The worst path is now DQ output setup, -0.84 ns before the
output repair and -0.39 ns after (``sdram_dq[12]``); the worst register path is -0.09 ns. Hold at
the fast corner misses by 0.09 ns at bank 2's data gate enable, which the gate moved by 9
buffers, and by 0.01 ns at five palette registers; the eco rounds repair hold on the routed
database.

Fanout at the tree's gated roots
--------------------------------

Pass-13's electrical check found 27 root buffers of gated subtrees (``clkbuf_0_*``) driving up
to 32 sinks against the Liberty fanout limit of 8: at 250 um the builder drives a small subtree
from its root buffer alone. The trials above did not read fanout. The same tree stage (gates
moved, outputs repaired) was run again after pass-13 on the same placed database at 200 and 150
um (4 threads each), with the clock nets over a fanout of 8 counted on ``4_1_cts.odb`` (loads
other than antenna diodes):

========  ========  ========  ===========  ==========  ==============  =================
distance  setup     setup     hold, fast   hold cells  clock nets      clk_core latency
(um)      WNS (ns)  TNS (ns)  WNS (ns)     after tree  over fanout 8   (ns, slow)
========  ========  ========  ===========  ==========  ==============  =================
100       -1.74     -104.52   met          1,840       0               2.70-6.50 (1)
150       -0.66      -19.30   -0.03        440         0               2.58-6.37
200       -0.53       -8.91   -0.13        1,301       3               2.38-5.92
250       -0.39       -3.46   -0.09        661         26              2.19-5.24
========  ========  ========  ===========  ==========  ==============  =================

(1) pass-12b's tree, without the gate step and the output repair. The worst path at 150 and 200
um is the DQ output (-0.66 and -0.53 ns) and then the command queue into the lookup's lanes.
No distance gives both the setup of 250 um and the fanout limit; the next pass needs either a
split of the over-full root nets after the tree at 250 um, or 150 um with the setup that the eco
rounds then recover, which these trials do not show.
