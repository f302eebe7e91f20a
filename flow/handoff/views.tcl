# Abstract and netlists of the final database

read_db $::env(DATABASE)
set out $::env(HANDOFF)

# Every layer that the chip uses is blocked whole, so the abstract keeps
# only the outline and the port pins on their bond pads.
write_abstract_lef -bloat_occupied_layers $out/fbd_chip.lef

# Fill, pad spacers, bond pads and antenna diodes have no function and stay
# out of both netlists, as in the flow's own final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(COVER|PAD_SPACER|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $out/fbd_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/fbd_chip_pg.v
