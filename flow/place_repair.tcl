# Functional constraints read again for the timing repair
# Scan flops appear after synthesis, so the exceptions to their scan-data
# pins matched nothing when the flow first read the constraints and are
# missing from its copy.
read_sdc $::env(FBD_SDC_FILE)

# Weak buffers are kept out of this step's setup repair and of the second
# pass in after_place_repair.tcl. The delay cells stay free, because the
# stock step repairs hold in the same command.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
