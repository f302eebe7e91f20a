# Timing of a placed or routed database at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(REPORT)
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end > $::env(REPORT)/worst_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end > $::env(REPORT)/worst_hold_$corner.txt
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::env(REPORT)/setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $::env(REPORT)/hold_$corner.txt
}
