# Pad ring, by side
# Each side lists its pads in placement order (north and south from west to
# east, east and west from south to north). A signal pad is found through the
# port on its pad pin, a supply pad by its instance name.

proc bus {name width} {
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

set north [concat \
  u_pad_iovdd_north0 [lrange [bus host_data 8] 0 3] u_pad_vdd_north0 [lrange [bus host_data 8] 4 7] \
  u_pad_iovss_north0 host_valid host_ready host_irq host_clk u_pad_vss_north0 \
  clk_core clk_mem clk_pix rst_n u_pad_vdd_north1 u_pad_iovdd_north1]
set west [concat \
  sdram_clk u_pad_iovss_west0 [lrange [bus sdram_dq 16] 0 3] u_pad_vss_west0 \
  [lrange [bus sdram_dq 16] 4 7] u_pad_vdd_west0 [lrange [bus sdram_dq 16] 8 11] \
  u_pad_iovdd_west0 [lrange [bus sdram_dq 16] 12 15] u_pad_vss_west1]
set south [concat \
  sdram_cke sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_dqm [bus sdram_ba 2] \
  [lrange [bus sdram_a 12] 0 5] u_pad_vdd_south0 [lrange [bus sdram_a 12] 6 11] \
  u_pad_vss_south0 test_mode scan_en]
set east [concat \
  video_clk video_hsync video_vsync video_de [bus video_r 6] u_pad_vdd_east0 \
  [bus video_g 6] u_pad_vss_east0 [bus video_b 6]]

set block [ord::get_db_block]

proc pad_of {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $name
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pad_ring: no port or pad named $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$inst getName]
    }
  }
  error "pad_ring: port $name reaches no pad"
}

set placed 0
foreach side {north east south west} {
  set pads {}
  foreach name [set $side] {
    lappend pads [pad_of $block $name]
  }
  set ${side}_pads $pads
  incr placed [llength $pads]
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$placed != 92 || $pad_count != 92} {
  error "pad_ring: $placed pads listed and $pad_count in the netlist, 92 expected"
}

# supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# pads
place_pads -row IO_NORTH {*}$north_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_SOUTH {*}$south_pads
place_pads -row IO_WEST {*}$west_pads

# corners and fill
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment

# bond pads
# place_bondpad finds its pads through STA, which misses the escaped names of
# the bus pads (g_host_data\[0\].u_pad), so the pads go by database object.
set bond_pads {}
foreach name [concat $north_pads $east_pads $south_pads $west_pads] {
  lappend bond_pads [$block findInst $name]
}
pad::place_bondpads [pad::find_master $::env(IO_BONDPAD_NAME)] $bond_pads R0 \
  [ord::microns_to_dbu 5.0] [ord::microns_to_dbu [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
set bond_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
    incr bond_count
  }
}
if {$bond_count != 92} {
  error "pad_ring: $bond_count bond pads placed, 92 expected"
}

# port pins
# A port's pin lies on its bond pad. It is drawn on Metal5, the highest
# signal layer, because the bond pad carries the same metal on every layer
# from Metal2 to TopMetal2 and a TopMetal2 pin would count as signal wiring.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  if {[llength $boxes] != 1} {
    error "pad_ring: port [$bterm getName] has [llength $boxes] pin shapes on its bond pad, 1 expected"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer {*}[lindex $boxes 0]
  $bpin setPlacementStatus FIRM
  incr pin_count
}
puts "pad_ring: 92 bond pads, $pin_count port pins on Metal5"

remove_io_rows

# Nets from pads to ports carry the 10 pF board load, which no cell repair
# can drive better than the pad itself, so the resizer must leave them alone.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "pad_ring: $port_nets port nets set dont_touch"
