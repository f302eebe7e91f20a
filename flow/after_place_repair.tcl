# Second setup pass after the placement repair
set flow_dir [file dirname [info script]]
source $flow_dir/remove_rebuffer_chains.tcl
estimate_parasitics -placement
# The pass is bounded, because on the spread placement of pass-3 it kept
# resizing around the banks' read paths (-1.03 ns) for over 1,000
# iterations, at two seconds each, without gaining.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 100 -max_iterations 300 -verbose

# This pass strings its own chains too: on pass-12 it left 36 buf_4 in
# series in the copy aligner (4.9 ns, the worst path at -2.37 ns). They are
# taken out once more, and the wire that a chain spanned (0.39 pF, 5.8 ns of
# slew once bare) is buffered by the design repair, which builds no chains.
# Delay cells stay out of it, as in the placement's repair.
source $flow_dir/remove_rebuffer_chains.tcl
estimate_parasitics -placement
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $delay_cells
repair_design
unset_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement
source $flow_dir/connect_supplies.tcl
