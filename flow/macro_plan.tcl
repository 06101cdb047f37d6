# Macro floorplan. Every macro has its pins on the bottom edge, so only R0
# (pins down) and MX (pins up) are used. Two macros whose pin edges face
# each other share an 80 um channel of rows; backs stand 20 um apart. The
# top macro of each column turns its pins up into the north band. A fourth
# field widens the channel above a macro: FFT stage 4 has the channel below
# u_delay3 to itself, and needs 120 um of it at the placement density.

# sourced inside the flow's procedures, so these tables are declared global
global macro_band_height macro_channel macro_back macro_window_lift
global macro_channel_density macro_plan macro_expected

set macro_band_height 250.0
set macro_channel 80.0
set macro_back 20.0
set macro_window_lift 10.0
set macro_channel_density 60.0

set macro_plan [dict create \
  west {
    {u_stats 2P_256x32 MX}
    {u_hist0 1P_512x64 R0}
    {u_hist1 1P_512x64 MX}
    {u_avg2 2P_256x32 R0}
    {u_floor2 2P_256x16 MX}
    {u_avg1 2P_256x32 R0}
    {u_floor1 2P_256x16 MX}
  } \
  east {
    {u_delay0 2P_512x32 MX}
    {u_delay1 2P_256x32 R0}
    {u_delay2 2P_256x32 MX}
    {u_delay3 1P_64x64 R0}
    {u_avg0 2P_256x32 R0 120}
    {u_floor0 2P_256x16 MX}
  } \
  north {
    {u_ram 1P_256x16 MX}
  }]

# expected depth of each macro's lower edge below the core's top edge,
# which the derived positions must meet to 0.1 um on any outline
set macro_expected [dict create \
  u_stats 387.0 u_hist0 598.3 u_hist1 869.6 u_avg2 1026.6 u_floor2 1243.6 \
  u_avg1 1400.6 u_floor1 1617.5 u_delay0 469.8 u_delay1 626.7 u_delay2 843.7 \
  u_delay3 928.1 u_avg0 1205.0 u_floor0 1422.0 u_ram 240.0]

# bottom of the north band, from the core box
proc macro_band_bottom { } {
  global macro_band_height
  lassign [flow_core_box] core_lx core_ly core_ux core_uy
  return [expr { $core_uy - [flow_dbu $macro_band_height] }]
}

# Gap between two macros stacked in a column: facing pin edges share a
# channel, backs keep their distance, and a pin edge that faces a back
# gets its own channel as well.
proc macro_gap { upper_orient lower_orient { channel "" } } {
  global macro_channel macro_back
  if { $channel eq "" } {
    set channel $macro_channel
  }
  set upper_faces_down [expr { $upper_orient eq "R0" }]
  set lower_faces_up [expr { $lower_orient eq "MX" }]
  if { $upper_faces_down && $lower_faces_up } {
    return $channel
  }
  if { !$upper_faces_down && !$lower_faces_up } {
    return $macro_back
  }
  return [expr { $channel + $macro_back }]
}

# The signal pins sit on Metal2 (vertical tracks on a 0.48 um pitch from
# the die origin) at uneven offsets. The x offset, modulo the pitch, that
# puts the most pin centres on a track.
proc macro_track_residue { master } {
  set pitch [flow_dbu 0.48]
  set counts [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "Metal2" } {
          continue
        }
        set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set residue [expr { (-$centre) % $pitch }]
        dict incr counts $residue
      }
    }
  }
  set best 0
  set best_count -1
  foreach residue [lsort -integer [dict keys $counts]] {
    if { [dict get $counts $residue] > $best_count } {
      set best $residue
      set best_count [dict get $counts $residue]
    }
  }
  return $best
}

proc macro_snap_up { x residue } {
  set pitch [flow_dbu 0.48]
  set shift [expr { ($residue - $x) % $pitch }]
  return [expr { $x + $shift }]
}

proc macro_snap_down { x residue } {
  set pitch [flow_dbu 0.48]
  set shift [expr { ($x - $residue) % $pitch }]
  return [expr { $x - $shift }]
}

# R0 and MX keep the master's x offsets, so the pin centres follow from
# the left edge
proc macro_pins_on_track { inst } {
  set pitch [flow_dbu 0.48]
  set left [[$inst getBBox] xMin]
  set total 0
  set on 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "Metal2" } {
          continue
        }
        incr total
        set centre [expr { $left + ([$box xMin] + [$box xMax]) / 2 }]
        if { $centre % $pitch == 0 } {
          incr on
        }
      }
    }
  }
  return [list $on $total]
}

proc macro_report_plan { } {
  global macro_plan macro_expected
  lassign [flow_core_box] core_lx core_ly core_ux core_uy
  set misses 0
  puts "macro plan (x from the core's west edge, depth below its top edge, um)"
  foreach column {west east north} {
    foreach entry [dict get $macro_plan $column] {
      lassign $entry wrapper size orient
      set inst [flow_find_macro $wrapper $size]
      set box [$inst getBBox]
      set x [flow_um [expr { [$box xMin] - $core_lx }]]
      set depth [flow_um [expr { $core_uy - [$box yMin] }]]
      set expected [dict get $macro_expected $wrapper]
      lassign [macro_pins_on_track $inst] on total
      puts [format "  %-6s %-9s %-2s x %8.2f depth %8.2f expected %7.1f  pins on track %d/%d" \
        $column $wrapper $orient $x $depth $expected $on $total]
      if { abs($depth - $expected) > 0.1 } {
        incr misses
      }
    }
  }
  if { $misses > 0 } {
    flow_fail "$misses macros off their expected positions"
  }
}

# Rectangles between stacked macros: channels where pin edges face a gap,
# back gaps where backs do. Each is limited to the x range that both
# macros cover; for a pin edge above a back gap, to the upper macro.
proc macro_gaps { } {
  global macro_plan macro_back
  set gaps {}
  set back [flow_dbu $macro_back]
  foreach column {west east} {
    set upper ""
    foreach entry [dict get $macro_plan $column] {
      lassign $entry wrapper size orient
      set inst [flow_find_macro $wrapper $size]
      if { $upper ne "" } {
        lassign $upper upper_inst upper_orient
        set a [$upper_inst getBBox]
        set b [$inst getBBox]
        set lx [expr { max([$a xMin], [$b xMin]) }]
        set ux [expr { min([$a xMax], [$b xMax]) }]
        set top [$a yMin]
        set bottom [$b yMax]
        if { $upper_orient eq "R0" && $orient eq "MX" } {
          lappend gaps [list channel $lx $bottom $ux $top]
        } elseif { $upper_orient eq "MX" && $orient eq "R0" } {
          lappend gaps [list back $lx $bottom $ux $top]
        } elseif { $upper_orient eq "R0" } {
          lappend gaps [list channel [$a xMin] [expr { $bottom + $back }] [$a xMax] $top]
          lappend gaps [list back $lx $bottom $ux [expr { $bottom + $back }]]
        } else {
          lappend gaps [list back $lx [expr { $top - $back }] $ux $top]
          lappend gaps [list channel [$b xMin] $bottom [$b xMax] [expr { $top - $back }]]
        }
      }
      set upper [list $inst $orient]
    }
  }
  return $gaps
}

proc macro_blockages { } {
  global macro_channel_density
  set block [ord::get_db_block]
  set channels 0
  set backs 0
  foreach gap [macro_gaps] {
    lassign $gap kind lx ly ux uy
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    if { $kind eq "channel" } {
      $blockage setMaxDensity $macro_channel_density
      incr channels
    } else {
      incr backs
    }
  }
  puts "blockages: $channels channels at $macro_channel_density%, $backs back gaps"
}
