Placement 6: buffers over the bank column, and the second repair's chains
=========================================================================

Pass-11 (``make final NUM_CORES=8`` at 51cacf6, build in its own folder) was run to look at the
placement that pass-10 had left unexplained. Its design repair (3_4) inserted 15,838 buffers, and
1,959 of them (1,545 buf_8, 272 buf_16) stood over macros. They buffer the nets that serve all
eight banks, each with a driver east of the column and one load in every pin band, whose Steiner
trunks run straight over the bank column. Detailed placement moved them into the nearest free
rows, the 25 um pin bands of the channels, which went from 30 to 40% to 49 to 69% full, and other
cells had to give way up to 489 um. The tree step's legalisation then found no room in the same
bands (DPL-0036 twice, placed again within 600 um).

The buffers over macros are now unplaced after the design repair, and the placer places the
design again from where it stands (``flow/after_resize.tcl``, f21762e). First tried on pass-11's
3_4 in a session of its own, without routability mode and with the flow's detailed placement:

==============================================  ==================  ==================
Pass-11 3_4, slow corner, placement parasitics  as built            placed again
==============================================  ==================  ==================
HPWL after legalisation                         8.33 m              7.82 m
average / largest legalisation move             6.9 / 489 um        2.6 / 334 um
pin bands full (four channels)                  49 to 69%           30 to 34%
scan data nets                                  1.75 m              1.69 m
violating endpoints before timing repair        206                 163
WNS / TNS before timing repair                  -0.65 / -54.1 ns    -0.68 / -49.3 ns
==============================================  ==================  ==================

The flow's version (pass-12, f21762e, with routability mode) gave the same legalisation, 2.6 um
on average and 345.5 um at most, HPWL 7.82 m.

Two faults showed while pass-12 was read
-----------------------------------------

``flow/set_rc.tcl`` looped over the scenes in a variable named ``corner``. Sourced at the top
level of ``report_timing.tcl`` and ``read_return.tcl`` since d6ac9c1, it left ``corner`` at
``default``. The stage timing's slow-corner report then held hold paths, and the read return step
skipped its slow-corner branch (pass-11 log: ``read_return: default corner, before``). The loop now
runs in a procedure (5a742b4). No figure of an earlier record came from a report of this kind
after d6ac9c1.

The second setup pass after placement repair strung 36 buf_4 in series in the copy aligner, 4.9
ns of pass-12's worst path (-2.37 ns). Taking the chain out in a session of its own left the
aligner's o21ai_1 driving the 0.39 pF wire that it had spanned, with 5.8 ns of slew (-2.01 ns).
The chains now come out after that pass too, and the design repair buffers what they leave
(5a742b4, b2cdd57). In pass-12b that repair inserted 2,258 buffers in 1,187 nets (+1.4% area),
most of them on nets that the second placement had stretched after the first repair.

======================================  ===================  ===================  ===================
After placement repair, slow corner     pass-11 (51cacf6)    pass-12 (f21762e)    pass-12b (b2cdd57)
======================================  ===================  ===================  ===================
WNS                                     -1.60 ns             -2.37 ns             -0.07 ns
TNS                                     -19.35 ns            -19.36 ns            -0.20 ns
violating endpoints                     45                   32                   4
worst endpoint                          bank 7 A_ADDR[3]     aligner aligned[467] xform rows head_valid
======================================  ===================  ===================  ===================

Figures are from ``flow/report_timing.tcl`` on each run's ``3_place.odb`` with the fixed
``set_rc.tcl``, one corner a session.
