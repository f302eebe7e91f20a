# Electrical repair after global placement

# The functional constraints hold scan_en and test_mode at 0, and
# repair_design passes over every net that case analysis holds constant. The
# scan enable (18,388 pins), the clock-gate enables and the test-mode nets
# would then stay unbuffered, so the case analysis is lifted for this step.
unset_case_analysis [get_ports {scan_en test_mode}]

# weak buffers
# The design repair takes the smallest buffer that meets a fanout or slew
# limit. On pass-9 that was buf_1 on 7,157 nets, and the nets that routed
# around the banks came to 0.3 to 0.4 pF. Delay cells are kept out too,
# because with buf_1 and buf_2 gone the repair takes them instead (pass-8).
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
