Parasitics correlation 1
========================

On pass-9 the slow corner read -0.32 ns after the tree (placement parasitics) and -3.59 ns on the
routed database (extracted SPEF). This study compares, net by net, the parasitics that placement and
global routing estimate with what the extractor gives on the same nets of pass-9's build, derives
wire values for the estimates from that, and looks at which repairs leave weak buffers on long nets.
Nothing in the flow was changed. The flow changes it proposes are listed at the end.

Method
------

Each estimate was written by OpenROAD into a SPEF of its own and compared with
``6_final_slow.spef``, the routed database's extraction at the slow corner (nominal capacitance
times 1.12, as ``flow/write_spef.tcl`` writes it), by ``scripts/rc_correlation.py``. A net is
compared only where both files list exactly the same pins, which kept 104,816 of the 105,808 nets of
``4_cts.odb`` and all 105,896 of ``5_1_grt.odb``. The script takes each net's total capacitance
(coupling counted as grounded), the sum of its resistors and the largest Elmore delay from its driver
to a load, and groups the ratios by routed length, fanout and routing layer, which it reads from
``6_final.def``. The global routes are stored in ``5_1_grt.odb``, so they were not made again::

    scripts/rc_correlation.py --extracted 6_final_slow.spef --def 6_final.def \
      --run placement=4_cts.odb:placement --run global_route=5_1_grt.odb:global_routing \
      [--rc RC_FILE] --fit --critical PINS --nets nets.tsv

Slacks come from one session a database with the slow libraries only, the functional SDC (tree
built) and ``report_tns``/``report_wns``. The timer crashed in ``sta::CheckCrpr::findCrpr`` (signal
11, inside the latch code) in three of the first six sessions, and again when they were repeated,
so the lockup latches (sg13g2_dllrq_1) were disabled and the paths into them set false in every
session. The stock figures then equal pass-9's stage timing after the tree (-0.32 ns, TNS -25.4
against -26.0) and on the routed database (-3.59 ns).

What the estimates miss
-----------------------

A least-squares fit of each net's extracted capacitance and resistance to its routed length on each
layer (23,605 signal nets of 100 um or more) gives nearly the same wire on all four signal layers,
while the platform's values differ by a factor of two to six:

=========  ===================  ===================  =====================  =====================
Layer      fitted C (fF/um)     platform C (fF/um)   fitted R (ohm/um)      platform R (ohm/um)
=========  ===================  ===================  =====================  =====================
Metal2     0.178                0.169                0.44                   2.54
Metal3     0.206                0.183                0.44                   1.54
Metal4     0.181                0.166                0.44                   0.63
Metal5     0.223                0.086                0.44                   0.68
Via1-4                                               20.1 a via             2.0 a via
=========  ===================  ===================  =====================  =====================

The fitted resistance agrees with the technology LEF (0.103 ohm a square at 0.2 um, and 20 ohm a
cut). The capacitances are at the slow corner, so the nominal values are 1.12 times smaller.

With the platform's values, placement reads the capacitance of signal nets about 1.19 times low in
every length and fanout class up to 1 mm. It reads the resistance of nets over 200 um about 1.8
times high, and that of short nets three times low, because it counts 2 ohm for a via. Global
routing is close on Metal2 to Metal4 but reads nets that run mostly on Metal5 1.96 times low,
because the platform gives Metal5 half the capacitance of the others. Those are the long nets over the bank column. The
ratio depends on layer only through that Metal5 value: with the fitted values the global-route
estimate reads every layer class within 5% of 1.

The tail is a matter of route length, not of wire values. Placement's Steiner estimate does not see
the banks, and the nets that the router takes around them read up to five times low (nets over
1 mm: p90 of 5.1). These are the critical nets of pass-9. On its two worst paths (from the tile
cache's ``touch_select`` and ``access_write``) the fanout nets were 1.2 to 1.7 mm long once routed,
while placement had timed them as 0.25 to 0.65 mm of wire:

===============  ============  ======  ========  ===============  ===============  =====================
Driver           Cell          Loads   Routed    C extracted      C placement      C global route
                                       (um)      (fF)             stock / fitted   stock / fitted
===============  ============  ======  ========  ===============  ===============  =====================
fanout26583      buf_1         6       1,704     386              114 / 135        257 / 352
fanout26582      buf_1         6       1,264     271              64 / 76          193 / 264
fanout26584      buf_2         5       1,294     277              147 / 174        207 / 256
_165616_         o21ai_1       1       1,183     241              41 / 48          184 / 239
rebuffer31690    buf_2         3       1,539     326              97 / 115         226 / 307
fanout26735      buf_4         4       2,302     423              325 / 386        292 / 465
===============  ============  ======  ========  ===============  ===============  =====================

Fitted values
-------------

The layer values are the fit above. The wire values of placement are the platform's scaled by the
median ratio of signal nets of 200 um and more (capacitance 1.187, resistance 0.568) and, for the
clock, of clock nets of 100 um and more (1.230 and 0.772), so that they carry the routed detour as
well. At the slow corner, as used for the comparison::

    set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.779E-04
    set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 2.063E-04
    set_layer_rc -layer Metal4 -resistance 4.40E-04 -capacitance 1.807E-04
    set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 2.233E-04
    set_layer_rc -via Via1 (to Via4) -resistance 2.0E-02
    set_wire_rc -signal -resistance 1.177E-03 -capacitance 2.054E-04
    set_wire_rc -clock -resistance 1.919E-03 -capacitance 1.781E-04

The nominal capacitances are these divided by 1.12 (Metal2 to Metal5 1.588, 1.842, 1.613 and
1.994E-04, signal wire 1.834E-04, clock wire 1.590E-04), and the fast corner takes 0.88 times
nominal.

Before and after
----------------

Ratios are extracted over estimated, medians with the 10th and 90th percentiles. Slacks are at the
slow corner, functional mode, in ns.

=====================================  ======================  ======================
Placement estimate on 4_cts.odb        platform values         fitted values
=====================================  ======================  ======================
C, signal nets of 200 um and more      1.19 (0.92 to 1.49)     1.00 (0.78 to 1.25)
R, signal nets of 200 um and more      0.57                    0.86
Elmore delay, same nets                0.69                    0.91
C, signal nets over 1 mm               1.71 (0.92 to 5.08)     1.44 (0.78 to 4.28)
C, clock nets                          1.20                    1.01
C, nets of the 40 worst paths          1.19 (0.68 to 1.64)     1.00 (0.58 to 1.38)
WNS / TNS                              -0.32 / -25.4           -1.04 / -144.7
=====================================  ======================  ======================

=====================================  ======================  ======================
Global-route estimate on 5_1_grt.odb   platform values         fitted values
=====================================  ======================  ======================
C, signal nets of 200 um and more      1.12 (0.89 to 1.50)     1.01 (0.79 to 1.18)
R, signal nets of 200 um and more      0.75                    0.96
Elmore delay, same nets                0.81                    1.32
C, nets over 200 um mostly on Metal5   1.96 (1.27 to 2.78)     1.05 (0.66 to 1.22)
C, signal nets over 1 mm               1.34                    1.02
C, signal nets under 50 um             0.68                    0.64
C, clock nets                          0.97                    0.89
WNS / TNS                              -2.25 / -155.8          -3.47 / -353.2
=====================================  ======================  ======================

The extracted database reads -3.59 ns (TNS -247.2). With the fitted values the global-route
estimate comes within 0.12 ns of it on the worst slack, but its total is now 43% too large, because
global routing already read short nets 1.5 times high and still does. Its Elmore delay on long nets
is now 25% short, because its capacitance sits closer to the driver than the extractor's. Placement
moves from -0.32 to -1.04 ns. The rest of the gap is the detour of the nets over the banks, which no
single wire value can follow.

Placement repair trial
----------------------

The placement repair was repeated from ``3_3_place_gp.odb`` in one session as 3_4 to 3_6 and
``flow/after_place_repair.tcl`` run it (slow corner only, lockup latches disabled as above). The
stock trial ended at -0.39 ns against the flow's -0.33 ns. Weak buffers kept out means buf_1, buf_2
and the three delay cells out of repair_design and the setup repairs, with the delay cells back for
the hold repair. Slacks are read at the end of each trial, on the trial's own estimate and on the
fitted values.

To see the nets that placement cannot, each trial's database was also routed globally
(``global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 500``, the
flow's layer adjustments, no tree, so the clock nets of over 500 pins were left out) and timed on
the global-route estimate with the fitted values. With the clock nets routed as well, the router
stopped with GRT-0229 on two of the four databases.

==========================  ==========  ==========  ==============  ==============  ======================
Trial                       Values in   Weak cells  Own estimate    Placement,      Global route,
                            the repair              WNS / TNS       fitted values   fitted values
                                                                    WNS / TNS       WNS / TNS (endpoints)
==========================  ==========  ==========  ==============  ==============  ======================
stock (as pass-9)           platform    allowed     -0.39 / -0.41   -0.81 / -157.0  -5.07 / -1002 (1,696)
fitted values only          fitted      allowed     -0.32 / -0.57   -0.32 / -0.57   -5.83 / -423 (784)
weak cells out only         platform    kept out    -0.35 / -0.76   -0.88 / -48.2   -3.34 / -266 (546)
both                        fitted      kept out    -2.58 / -14.7   -2.58 / -14.7   -5.88 / -183 (268)
==========================  ==========  ==========  ==============  ==============  ======================

With both changes the global-route view has a sixth of the stock trial's negative slack and a sixth
of its failing endpoints. The stock trial's worst path is pass-9's: ``touch_select`` through four
buf_1 fanout buffers and an o21ai_1 on 0.44 pF (4.8 ns). With weak buffers kept out the worst
paths end in logic gates of drive 1 on nets that placement reads 2 to 5 times short (an o21ai_1 on
0.44 pF at bank 5's address, a nand2_1 on 0.31 pF), which no buffer setting reaches. The worst
slack moves by up to 2.8 ns between two global routes of the same database, so the totals are the
better guide. The design repair grew the area by 4.8% in the stock trial and by 9.8% with both
changes (7,529 fanout buffers of buf_4 in place of 7,122 of buf_1). In the last trial the
legalisation after the hold repair failed at the stock displacement and moved cells up to 101 um,
and the second setup pass started from -3.06 ns and stopped at -2.58 ns.

Weak buffers in the flow
------------------------

``3_place.odb`` holds 7,157 fanout buffers of repair_design that are buf_1 and 267 that are buf_2, 48
buf_1 and 24 buf_2 of the setup repair (rebuffer), and 213 dlygate4sd3_1 of the stock 3_6 step,
whose ``repair_timing`` repairs hold as well as setup before the tree exists. On the routed database
308 nets driven by a buf_1 and 262 driven by a buf_2 carry more than 100 fF. Placement had already
estimated 139 and 187 of them over 100 fF, so the repairs keep weak buffers on nets that they know
to be long, and the short estimate only adds to it. The steps that can add or keep such cells are:

- 3_4 (stock ``resize.tcl``): repair_design, the fanout, slew and wire buffers. Hook
  ``flow/place_resize.tcl``.
- 3_6 (stock ``repair_timing_post_place.tcl``): setup rebuffering and sizing, and a hold repair
  with delay cells. Hook ``flow/place_repair.tcl``.
- ``flow/after_place_repair.tcl``: a second setup repair in the same session.
- ``flow/after_cts.tcl``: setup repair, then hold repair (1,998 hold cells on pass-9).
- ``flow/before_global_route.tcl``: repair_design against the shift SDC (88 buffers on pass-9).
- ``flow/eco.tcl`` (the repair in ``flow/eco_round.tcl`` where the stage runs in rounds): its
  design repair already keeps them out, but its setup sizing runs after ``unset_dont_use`` and can
  make a cell buf_1, as it did to pass-8's delay cells.

``flow/buffer_trees.tcl`` builds the scan-enable trees with buf_2 leaves by name, which no dont-use
reaches. They are constant in functional mode and stay as they are. The tree builder's own dummy
loads are not repairs and are not affected by a dont-use set after the tree.

Proposed flow changes
---------------------

None of these is applied. The line numbers are those of the files when this study was made.

#. A new ``flow/set_rc.tcl`` holds the fitted values at nominal and scales the capacitance for
   each loaded corner (1.12 slow, 0.88 fast, told by the scene's name or, in a session of one
   corner, by the standard-cell library that it read). ``flow/config.mk`` sets
   ``export LAYER_PARASITICS_FILE = $(FBD_ROOT)/flow/set_rc.tcl`` after line 67, so that the stock
   ``load.tcl`` sources it in every stage, and ``FLOW_SETTINGS`` (Makefile line 13) lists it.
#. ``source $::env(PLATFORM_DIR)/setRC.tcl`` becomes ``source $::env(LAYER_PARASITICS_FILE)`` in
   ``flow/after_cts.tcl`` (lines 216 and 262), ``flow/before_global_route.tcl`` (12 and 18),
   ``flow/read_return.tcl`` (20) and ``flow/shift_hold.tcl`` (25), and ``flow/report_timing.tcl``
   line 25 sources ``set_rc.tcl`` beside it, so that stage timing reads the same values.
#. ``flow/place_resize.tcl`` ends with ``set_dont_use`` of buf_1, buf_2 and the three delay cells
   (sg13g2_dlygate4sd1_1, 4sd2_1, 4sd3_1), which the stock ``resize.tcl`` keeps for its
   repair_design.
#. ``flow/place_repair.tcl`` ends with ``set_dont_use`` of buf_1 and buf_2 only. The stock 3_6
   step repairs hold in the same command and needs the delay cells, and the setting lasts into
   ``flow/after_place_repair.tcl``.
#. ``flow/after_cts.tcl`` sets the five cells dont-use before the setup repair (line 246) and
   ``unset_dont_use`` of the three delay cells before the hold repair (line 254).
#. ``flow/before_global_route.tcl`` line 14 adds the five cells to ``$::env(DONT_USE_CELLS)``
   for its repair_design.
#. The eco stage's ``unset_dont_use $weak_buffers`` (``flow/eco.tcl`` line 102, or
   ``flow/eco_round.tcl`` line 202) takes back only the three delay cells, so that its setup
   sizing no longer reaches buf_1 or buf_2 and both hold repairs keep their delay cells.

With the keep-out, the stock legalisation of 3_5 (500 sites by 100 rows) failed with DPL-0036 in
both trials that used it and needed the 600 um search of ``flow/legalise.tcl``, so 3_5 needs
``DETAIL_PLACEMENT_ARGS`` with a wider ``-max_displacement`` as well. The cells that found no site
were long-wire buffers of repair_design (11 and 30 of them), which are buf_4 and larger there
instead of buf_2.

The keep-out leaves logic gates of drive 1 on the nets that route around the banks, and placement
cannot see those detours with any wire value. The global-route estimate with the fitted values
does see them, so a timing repair there, which the flow now skips (``SKIP_INCREMENTAL_REPAIR =
1``), is the step that can size those gates. It was not tried here.

Not checked
-----------

The fitted values were not run through the flow, so their effect on the routed result is not known.
No trial was taken through the tree or the detailed route. Only the slow corner was compared. The fast
SPEF is the same extraction at 0.88 times nominal, so its values were derived, not fitted. Metal1,
which placement counts only at the pins, was left at the platform's values. The Elmore delay in
the script is a first moment of each net's RC network, not the timer's delay, and the timer's
per-stage delays were not compared. The lockup latches were left out of every slack above.
