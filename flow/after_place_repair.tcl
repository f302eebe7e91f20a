# Second setup pass after the placement repair
set flow_dir [file dirname [info script]]
source $flow_dir/remove_rebuffer_chains.tcl
estimate_parasitics -placement
# The pass is bounded, because on the spread placement of pass-3 it kept
# resizing around the banks' read paths (-1.03 ns) for over 1,000
# iterations, at two seconds each, without gaining.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 100 -max_iterations 300 -verbose

# This pass strings its own chains too: on pass-12 it left 36 buf_4 in
# series in the copy aligner (4.9 ns, the worst path at -2.37 ns), so they
# are taken out once more, with no repair after them.
source $flow_dir/remove_rebuffer_chains.tcl
detailed_placement
estimate_parasitics -placement
source $flow_dir/connect_supplies.tcl
