# fbd_chip back end: clock tree, routing and finishing
# Only variables that the stages up to placement never read are set here, so
# that a change to this file leaves the placed database as it is.

# clock tree
# Clusters of 8 for the Liberty fanout limit. At 100 um between tree buffers
# (pass-12b and before) the tree strung single-fanout buf_16 every 100 um,
# about 0.13 ns each at the slow corner: 3 ns from the pad to the clock
# gates and up to 2.5 ns more below the larger gates, and clk_core's sinks
# spread from 2.7 to 6.5 ns. After the setup repair the worst slack was
# -1.74 ns (TNS -104.5), with the lookup's gated registers launching 2.8 ns
# after the tag store's. At 250 um on the same placed database the spread
# is 2.2 to 5.2 ns, the slack -1.29 ns (TNS -17.5), and the tree's hold
# repair inserts 923 cells where it inserted 1,840 (runs/cts-2.rst).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
# Timing is repaired in after_cts.tcl
# once the SDC has been read again for the built tree. The setup repair
# stops after 500 iterations, because a clock gate's enable that it could
# not mend held it for over 700 in a run without that bound.
export PRE_CTS_TCL = $(FBD_ROOT)/flow/before_cts.tcl
export POST_CTS_TCL = $(FBD_ROOT)/flow/after_cts.tcl
export CTS_SETUP_REPAIR_PASSES = 300
export CTS_SETUP_REPAIR_ITERATIONS = 500

# global route
# Timing is not repaired here. At this size a repair on global-route
# parasitics takes as long as the one after the tree, and the eco stage
# repairs hold, slew and setup on the extracted routing instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FBD_ROOT)/flow/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FBD_ROOT)/flow/connect_supplies.tcl
# Antennas are repaired after detailed routing only. After the first round
# of diodes at global route, the incremental reroute ran for over 35 minutes
# on one thread without ending (pass-1), with 46 gcells of overflow left.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# detailed route
# Decap cells break M1.b beside the routed wires, so only plain fill cells
# are placed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The router stops after 10 rounds (64 by default), so that a route from a
# global route that still has overflow over the bank column ends in the
# time a run is given. Violations left then are counted in the route
# stage's log and judged by the sign-off DRC.
export DETAILED_ROUTE_END_ITERATION = 10
export POST_DETAIL_ROUTE_TCL = $(FBD_ROOT)/flow/connect_supplies.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# finishing
export POST_FINAL_REPORT_TCL = $(FBD_ROOT)/flow/write_spef.tcl

# eco stage on the routed database
# Setup is repaired by sizing on every failing endpoint. On pass-7 the
# repair of the worst tenth took 16 seconds and left the copy aligner at
# -2.32 ns behind a buf_1 that the design repair had put on 0.45 pF.
export ECO_TNS_END_PERCENT = 100
# Two rounds at most. Each reruns the router's first passes over the whole
# die (about 31 minutes on 8 threads, and 8 more for its timing), and the
# second round repairs on the extraction of the nets that the first one
# made, which the first could time only without wires.
export ECO_ROUNDS = 2
# Setup slack below which a path's small drivers of long wires get a buffer
# (wire_drivers.tcl). The new nets are timed only in the next round, so the
# margin takes in paths that may fail once their neighbours are routed again.
export ECO_WIRE_MARGIN = 0.1
