# After global placement

# The chains are stitched first, because the stitcher expects each scan-out
# pad to be driven by its own mux2_1.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] pad_cells.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
