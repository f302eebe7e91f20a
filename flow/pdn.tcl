# Power grid

# supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# The ring sits in the gap between core and pads and takes its supply from
# the five VDD and five VSS pads through their core-side pins.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {10.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {60.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {4.0} -pitch {60.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins run north-south on Metal4. Metal5 stripes cross
# them and are joined up to the TopMetal1 straps of the core grid.
define_pdn_grid -name {sram} -macro -cells {RM_IHPSG13_.*} -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {5.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
