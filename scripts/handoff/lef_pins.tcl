# the abstract as a fresh session reads it with the kit's technology LEF, in
# the form of layout_pins.tcl
source [file dirname [info script]]/lib.tcl
handoff_require {HANDOFF_LEF HANDOFF_TECH_LEF HANDOFF_PINS}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster drogue_spm]
if { $master eq "NULL" } {
  error "no macro drogue_spm in $::env(HANDOFF_LEF)"
}
set out [open $::env(HANDOFF_PINS) w]
puts $out "units\t[$tech getDbUnitsPerMicron]"
puts $out "class\t[$master getType]"
puts $out "size\t[$master getWidth]\t[$master getHeight]"
puts $out "origin\t[join [$master getOrigin] "\t"]"
foreach mterm [$master getMTerms] {
  puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]] "\t"]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      handoff_shape $out [$mterm getName] [$box getTechLayer] $box 0 0
    }
  }
}
set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
}
foreach layer [lsort -unique $layers] {
  puts $out "obstruction\t$layer"
}
close $out
