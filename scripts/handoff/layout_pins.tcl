# outline, pins and used routing layers of the routed block, in the form of
# lef_pins.tcl
source [file dirname [info script]]/lib.tcl
handoff_require {HANDOFF_ODB HANDOFF_PINS}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

set out [open $::env(HANDOFF_PINS) w]
puts $out "units\t[$block getDefUnits]"
puts $out "size\t[$die dx]\t[$die dy]"
foreach bterm [$block getBTerms] {
  puts $out [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]] "\t"]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      handoff_shape $out [$bterm getName] [$box getTechLayer] $box [$die xMin] [$die yMin]
    }
  }
}

# Routing layers that hold any shape: special wires, the masters of placed
# cells and macros, then signal wires. The signal wires are decoded only
# until every routing layer has been seen, which is early on this block.
set routing {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing [$layer getName]
  }
}

set used [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        dict set used [[$via getTopLayer] getName] 1
        dict set used [[$via getBottomLayer] getName] 1
      } else {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    dict set used [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}

proc all_seen { used routing } {
  foreach name $routing {
    if { ![dict exists $used $name] } {
      return 0
    }
  }
  return 1
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [all_seen $used $routing] } {
    break
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      dict set used [[$decoder getLayer] getName] 1
    }
  }
}

foreach name $routing {
  if { [dict exists $used $name] } {
    puts $out "uses\t$name"
  }
}
close $out
