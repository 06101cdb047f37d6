read_db $::env(IR_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(IR_SHAPES) w]

proc um { value } {
  return [format %.4f [expr { double($value) / $::units }]]
}

proc corners { x0 y0 x1 y1 } {
  return [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

proc box_corners { box } {
  return [corners [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline and macros, for the drop map
puts $out [join [list die {*}[box_corners [$block getDieArea]]] \t]
puts $out [join [list core {*}[box_corners [$block getCoreArea]]] \t]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $out [join [list macro [$inst getName] [[$inst getMaster] getName] {*}[box_corners [$inst getBBox]]] \t]
  }
}

foreach name $::env(IR_NETS) {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "no net $name in $::env(IR_ODB)"
  }

  # straps, rails and via arrays
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        puts $out [join [list wire $name [[$box getTechLayer] getName] \
          {*}[corners [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if { [$layer getType] ne "CUT" } {
          # the solver counts the enclosures as wires
          puts $out [join [list enclosure $name [$layer getName] \
            {*}[corners [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] \
              [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]] \t]
          continue
        }
        if { $cuts == 0 } {
          set cut_layer [$layer getName]
          set left [$shape xMin]
          set bottom [$shape yMin]
          set right [$shape xMax]
          set top [$shape yMax]
        }
        incr cuts
        set left [expr { min($left, [$shape xMin]) }]
        set bottom [expr { min($bottom, [$shape yMin]) }]
        set right [expr { max($right, [$shape xMax]) }]
        set top [expr { max($top, [$shape yMax]) }]
      }
      if { $cuts == 0 } {
        error "via [$via getName] of $name at ([um $x], [um $y]) has no cut"
      }
      puts $out [join [list via $name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
        {*}[corners [expr { $x + $left }] [expr { $y + $bottom }] [expr { $x + $right }] [expr { $y + $top }]] \
        $cuts] \t]
    }
  }

  # block pins, which carry current from the sources like any wire
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list pin $name [[$box getTechLayer] getName] \
          {*}[corners [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
      }
    }
  }

  # cells and macros on the net, whose own pins the solver also models
  set seen [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isPlaced] || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    set bbox [$inst getBBox]
    puts $out [join [list cell $name [$inst getName] \
      {*}[corners [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]] \t]
  }
}

close $out
