# Liberty of one corner: the cells at their own corner, the SRAMs at theirs,
# which at fast is -55 C against the cells' -40 C. The cells are read from
# the platform's copy, as the flow and sign-off read them: the kit's copy
# gives input pins capacitance ranges, whose upper ends read run B3's worst
# setup 0.11 ns worse than sign-off.
proc handoff_read_corner { corner } {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set cell_libs {slow slow_1p08V_125C fast fast_1p32V_m40C}
  set sram_libs {slow slow_1p08V_125C fast fast_1p32V_m55C}
  if { ![dict exists $cell_libs $corner] } {
    error "corner is slow or fast, not '$corner'"
  }
  read_liberty $platform/sg13g2_stdcell_[dict get $cell_libs $corner].lib
  set srams [glob -nocomplain $kit/sg13g2_sram/lib/*_[dict get $sram_libs $corner].lib]
  if { [llength $srams] == 0 } {
    error "no SRAM Liberty for corner $corner in $kit/sg13g2_sram/lib"
  }
  foreach lib $srams {
    read_liberty $lib
  }
}

proc handoff_require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      error "$name is not set"
    }
  }
}

# one shape of a pin, in database units from the outline's corner
proc handoff_shape { out name layer box x0 y0 } {
  puts $out [join [list shape $name [$layer getName] \
    [expr { [$box xMin] - $x0 }] [expr { [$box yMin] - $y0 }] \
    [expr { [$box xMax] - $x0 }] [expr { [$box yMax] - $y0 }]] "\t"]
}

proc handoff_slack { object property } {
  set value [get_property $object $property]
  if { $value eq "" || abs($value) > 1e20 } {
    return -
  }
  return [format %.6f $value]
}

# each port's worst setup and hold slack, and the same for each transition
# at the port, clock ports aside; a port without a path reads as about 1e30
# and is written as -
proc handoff_port_slacks { out } {
  foreach port [handoff_data_ports] {
    set name [get_full_name $port]
    puts $out [join [list port $name [get_property $port direction] \
      [handoff_slack $port slack_max] [handoff_slack $port slack_min]] "\t"]
    foreach edge {rise fall} {
      puts $out [join [list edge $name $edge \
        [handoff_slack $port slack_max_$edge] [handoff_slack $port slack_min_$edge]] "\t"]
    }
  }
}

proc handoff_data_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend ports $port
    }
  }
  return $ports
}
