# =============================================================================
# pep_chip_padring.tcl : pad ring in the package's pad order
# =============================================================================

# Each edge lists its pads in order (south and north left to right, west and
# east bottom to top). A port name stands for the pad on that port, and a
# supply pad is named by its instance, which carries its edge.
set south {
  tdc_a_data[0] tdc_a_data[1] tdc_a_data[2] tdc_a_data[3] tdc_a_data[4]
  tdc_a_data[5] tdc_a_data[6] tdc_a_data[7] tdc_a_data[8] tdc_a_data[9]
  tdc_a_valid tdc_a_clk
  u_pad_iovdd_south u_pad_iovss_south
  tdc_b_data[0] tdc_b_data[1] tdc_b_data[2] tdc_b_data[3] tdc_b_data[4]
  tdc_b_data[5] tdc_b_data[6] tdc_b_data[7] tdc_b_data[8] tdc_b_data[9]
  tdc_b_valid tdc_b_clk
  out_data[0] out_data[1] out_data[2] out_data[3] out_valid out_clk
}
set west {
  u_pad_vdd_west u_pad_vss_west
  scan_in[0] scan_out[0] scan_en test_mode
  u_pad_iovdd_west u_pad_iovss_west
}
set east {
  u_pad_vdd_east u_pad_vss_east
  scan_in[1] scan_out[1] status
  u_pad_iovdd_east u_pad_iovss_east
}
set north {
  u_pad_vdd_north_left u_pad_vss_north_left
  spi_sck spi_cs_n spi_mosi spi_miso clk rst_n shot
  u_pad_vdd_north_right u_pad_vss_north_right
}

# -----------------------------------------------------------------------------
# Pad instances by query
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc pad_of {block entry} {
  set inst [$block findInst $entry]
  if {$inst ne "NULL"} {
    if {![[$inst getMaster] isPad]} {
      utl::error FLW 8 "$entry is not a pad"
    }
    return $entry
  }
  set bterm [$block findBTerm $entry]
  if {$bterm eq "NULL"} {
    utl::error FLW 2 "no port $entry for the pad ring"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 3 "port $entry has no pad"
}

# -----------------------------------------------------------------------------
# Ring
# -----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1   -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

set ring_pads {}
set ring_terminals {}
foreach {row entries} [list IO_SOUTH $south IO_WEST $west IO_EAST $east IO_NORTH $north] {
  set names {}
  foreach entry $entries {
    set name [pad_of $block $entry]
    lappend names $name
    if {[$block findBTerm $entry] ne "NULL"} {
      lappend ring_terminals $name/pad
    }
  }
  place_pads -row $row {*}$names
  lappend ring_pads {*}$names
}

# Every pad of the netlist is in the ring, exactly once
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isPad] && [llength [lsearch -all -exact $ring_pads $name]] != 1} {
    utl::error FLW 9 "pad $name is placed [llength [lsearch -all -exact $ring_pads $name]] times in the ring"
  }
}

place_corners sg13g2_Corner

# Fillers between every pair of pads; the 1 um filler keeps supply pads from
# abutting, which breaks the kit's rules.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

connect_by_abutment

# The kit's pad cells carry solid metal only 3 um in from their outer edge,
# and Pad.fR asks for 7 um of exit metal from the bond pad on every metal
# layer. Each bond pad therefore sits 4 um out from its pad, joined to it by
# a bridge of that metal. The database holds the bridge on Metal2 to Metal5,
# the signal layers; chip finishing adds it on TopMetal1 and TopMetal2 in the
# GDS.
set bond_gap 4.0
place_bondpad -bond bondpad_70x70 $ring_pads -offset [list 5.0 [expr { -70.0 - $bond_gap }]]
place_io_terminals $ring_terminals

# The bond pad no longer abuts its pad, so it is put on the pad's net here:
# a signal pad's own net, or the supply that a supply pad brings in.
set supply_of {
  sg13g2_IOPadVdd   {VDD POWER}
  sg13g2_IOPadVss   {VSS GROUND}
  sg13g2_IOPadIOVdd {IOVDD POWER}
  sg13g2_IOPadIOVss {IOVSS GROUND}
}
set bridge_layers {Metal2 Metal3 Metal4 Metal5}
set bridges 0
foreach name $ring_pads {
  set pad  [$block findInst $name]
  set bond [$block findInst IO_BOND_$name]
  if { $bond eq "NULL" } {
    utl::error FLW 4 "pad $name has no bond pad"
  }
  set master [[$pad getMaster] getName]
  if { [dict exists $supply_of $master] } {
    # The supply's port, which the placer made when the bond pad abutted
    lassign [dict get $supply_of $master] net_name use
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $net_name]
      $net setSpecial
      $net setSigType $use
    }
    if { [$block findBTerm $net_name] eq "NULL" } {
      set port [odb::dbBTerm_create $net $net_name]
      $port setIoType INPUT
      $port setSigType $use
    }
  } else {
    set net [[$pad findITerm pad] getNet]
  }
  if { $net eq "NULL" } {
    utl::error FLW 5 "pad $name is on no net"
  }
  set bond_pin [$bond findITerm pad]
  if { [$bond_pin getNet] eq "NULL" } {
    $bond_pin connect $net
  } elseif { [$bond_pin getNet] ne $net } {
    utl::error FLW 7 "bond pad of $name is on [[$bond_pin getNet] getName], not [$net getName]"
  }
  set p [$pad getBBox]
  set b [$bond getBBox]
  set x0 [expr { max([$p xMin], [$b xMin]) }]
  set x1 [expr { min([$p xMax], [$b xMax]) }]
  set y0 [expr { max([$p yMin], [$b yMin]) }]
  set y1 [expr { min([$p yMax], [$b yMax]) }]
  if { $x0 < $x1 } {
    set y0 [expr { min([$p yMax], [$b yMax]) }]
    set y1 [expr { max([$p yMin], [$b yMin]) }]
  } else {
    set x0 [expr { min([$p xMax], [$b xMax]) }]
    set x1 [expr { max([$p xMin], [$b xMin]) }]
  }
  set gap [expr { [ord::microns_to_dbu $bond_gap] }]
  if { [expr { abs($x1 - $x0) }] != $gap && [expr { abs($y1 - $y0) }] != $gap } {
    utl::error FLW 6 "bond pad of $name is not $bond_gap um from its pad"
  }
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  foreach layer_name $bridge_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbSBox_create $wire $layer [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
      [expr { max($x0, $x1) }] [expr { max($y0, $y1) }] STRIPE
  }
  incr bridges
}
puts "pep_chip_padring: $bridges bond pads bridged to their pads"

# A terminal gets a pin on the pad's edge, and one over its bond pad where
# the two abut, and the detailed router takes one pin a port (DRT-0302). The
# pin on the pad's edge stays: it overlaps the pad's own pin, which the
# bridge joins to the bond pad, so the router adds no wire to reach it. The
# placer draws it on TopMetal2, above the chip's top signal layer; the pad's
# pin has the same rectangle on Metal5 (the kit's I/O LEF), so the pin is
# drawn there instead, whether or not the terminal had a second pin.
set pin_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set pad_box ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set pad_box [[$iterm getInst] getBBox]
    }
  }
  if { $pad_box eq "" || [llength [$bterm getBPins]] == 0 } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set inside 1
    foreach box [$bpin getBoxes] {
      if { [$box xMin] < [$pad_box xMin] || [$box xMax] > [$pad_box xMax] ||
           [$box yMin] < [$pad_box yMin] || [$box yMax] > [$pad_box yMax] } {
        set inside 0
      }
    }
    if { !$inside } {
      odb::dbBPin_destroy $bpin
    }
  }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      odb::dbBox_create $bpin $pin_layer {*}$rect
    }
    $bpin setPlacementStatus FIRM
  }
}
remove_io_rows
