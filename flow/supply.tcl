source $::env(FLOW_DIR)/lib.tcl

# Supply pins: five VDD and five VSS on TopMetal2 along the south edge,
# alternating, each centred on a TopMetal1 strap of its net. They are 30 um
# wide, the widest TopMetal2 that the kit's slit rule (Slt.c.TM2) allows
# without slits.
# A VDD pin runs up into the southern VDD strap of TopMetal2. A VSS pin
# stops 5 um short of it (TM2.bR); its TopMetal1 strap is carried down to
# the die edge under it. Under each VSS pin a TopMetal1 plate 28 um wide
# runs from the die edge to the top of the southern VSS strap of TopMetal2,
# joined to the pin by three TopVia2 arrays side by side and to that strap
# by three more, where the 8 um strap had one array at each: at the
# sustained load, run R1's VSS drop was 1.78% with the single arrays
# (Drogue-SPM specification, section Power grid). 28 um stays under the
# 30 um above which TopMetal1 needs slits.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
lassign [flow_core_box] core_lx core_ly core_ux core_uy
set die_ly [[$block getDieArea] yMin]

proc supply_shapes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc crossing_via { net } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" } {
          return $via
        }
      }
    }
  }
  flow_fail "no TopMetal1 to TopMetal2 via on [$net getName]"
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]

set lowest ""
foreach box [supply_shapes $vdd $top2] {
  if { $lowest eq "" || [$box yMin] < [$lowest yMin] } {
    set lowest $box
  }
}
set vdd_strap_bottom [$lowest yMin]
set vdd_strap_top [$lowest yMax]

set lowest ""
foreach box [supply_shapes [$block findNet VSS] $top2] {
  if { $lowest eq "" || [$box yMin] < [$lowest yMin] } {
    set lowest $box
  }
}
set vss_strap_bottom [$lowest yMin]
set vss_strap_top [$lowest yMax]
if { $vss_strap_bottom <= $vdd_strap_top } {
  flow_fail "the southern VSS strap of TopMetal2 does not lie north of the VDD strap"
}
set plate_half [flow_dbu 14.0]
set array_step [flow_dbu 10.0]

set pin_width [flow_dbu 30.0]
set pin_gap [flow_dbu 5.0]
set slot [expr { ($core_ux - $core_lx) / 10 }]
set pins {}
for { set i 0 } { $i < 10 } { incr i } {
  set net [expr { $i % 2 == 0 ? $vdd : $vss }]
  set want [expr { $core_lx + $slot * $i + $slot / 2 }]
  set best ""
  foreach box [supply_shapes $net $top1] {
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $best eq "" || abs($centre - $want) < abs($best - $want) } {
      set best $centre
      set strap_width [expr { [$box xMax] - [$box xMin] }]
    }
  }
  set lx [expr { $best - $pin_width / 2 }]
  set ux [expr { $lx + $pin_width }]
  if { $net eq $vdd } {
    set uy $vdd_strap_top
  } else {
    set uy [expr { $vdd_strap_bottom - $pin_gap }]
  }
  lappend pins [list $net $lx $die_ly $ux $uy $best $strap_width]
}

# pdngen may have made pins of its own where shapes meet the core edge;
# these ten are the only ones
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [expr { $name eq "VDD" ? "POWER" : "GROUND" }]
  $bterm setIoType INOUT
  $bterm setSpecial
}

foreach pin $pins {
  lassign $pin net lx ly ux uy strap strap_width
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top2 $lx $ly $ux $uy STRIPE
  if { $net eq $vss } {
    set half [expr { $strap_width / 2 }]
    odb::dbSBox_create $swire $top1 [expr { $strap - $half }] $ly [expr { $strap + $half }] \
      [expr { $core_ly + [flow_dbu 5.0] }] STRIPE
    odb::dbSBox_create $swire $top1 [expr { $strap - $plate_half }] $ly \
      [expr { $strap + $plate_half }] $vss_strap_top STRIPE
    set via [crossing_via $vss]
    set via_box [$via getBBox]
    set via_height [expr { [$via_box yMax] - [$via_box yMin] }]
    set via_width [expr { [$via_box xMax] - [$via_box xMin] }]
    if { $array_step + $via_width / 2 > $plate_half || $array_step - $via_width < [flow_dbu 1.0] } {
      flow_fail "TopVia2 arrays of [expr { $via_width / 1000.0 }] um do not fit three to a plate"
    }
    set y [expr { $ly + ($uy - $ly) / 2 }]
    if { $uy - $ly < $via_height } {
      flow_fail "VSS pin too short for a TopVia2 array"
    }
    set strap_y [expr { ($vss_strap_bottom + $vss_strap_top) / 2 }]
    foreach dx [list [expr { -$array_step }] 0 $array_step] {
      odb::dbSBox_create $swire $via [expr { $strap + $dx }] $y STRIPE
      # the grid's own array at the strap's centre stands already
      if { $dx != 0 } {
        odb::dbSBox_create $swire $via [expr { $strap + $dx }] $strap_y STRIPE
      }
    }
  }
  set bpin [odb::dbBPin_create [$block findBTerm [$net getName]]]
  odb::dbBox_create $bpin $top2 $lx $ly $ux $uy
  $bpin setPlacementStatus FIRM
}
puts "supply pins: [llength $pins] on TopMetal2 along the south edge"

# every supply pin on its net, and each grid joined to its pins
flow_check_supply_pins
foreach name {VDD VSS} {
  if { [catch { check_power_grid -net $name } result] || $result == 0 } {
    flow_fail "supply $name is not connected throughout: $result"
  }
}
puts "supply: VDD and VSS connected"
