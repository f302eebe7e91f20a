# fbd_chip sign-off, as implemented by the flow in flow/

include = "signoff/fbd_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fbd_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fbd_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fbd_chip/base/6_final.gds"

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# corners, with the pad library of each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; the RTL has only the pins and the scan-out muxes"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted at once and released through a synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high in shift, and the test-mode bypass takes it past the synchronisers"
