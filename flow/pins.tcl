source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/macro_plan.tcl

lassign [flow_core_box] core_lx core_ly core_ux core_uy
set die [[ord::get_db_block] getDieArea]
set die_ux [flow_um [$die xMax]]
set die_uy [flow_um [$die yMax]]
set core_lx [flow_um $core_lx]
set core_ly [flow_um $core_ly]
set core_ux [flow_um $core_ux]
set core_uy [flow_um $core_uy]
set centre [expr { ($core_lx + $core_ux) / 2.0 }]

# north edge, west to east as the neighbours' pins face it
set stream [open $::env(NORTH_PIN_ORDER) r]
set north {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend north $line
  }
}
close $stream

set clock_index [lsearch -exact $north clk]
if { $clock_index < 0 } {
  flow_fail "clk is missing from $::env(NORTH_PIN_ORDER)"
}
set west_group [lrange $north 0 [expr { $clock_index - 1 }]]
set east_group [lrange $north [expr { $clock_index + 1 }] end]

# Each group is spread evenly over its half, 40 um in from the core
# corner and 100 um clear of the clock pin.
proc spread_pins { names from to y layer } {
  set count [llength $names]
  set step [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0.0 }]
  set index 0
  foreach name $names {
    if { [get_ports -quiet $name] eq "" } {
      flow_fail "pin order names $name, which is not a port"
    }
    set x [expr { $from + $index * $step }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
  }
}

spread_pins $west_group [expr { $core_lx + 40 }] [expr { $centre - 100 }] $die_uy Metal4
place_pin -pin_name clk -layer Metal4 -location [list $centre $die_uy] \
  -pin_size {0.30 1.00} -force_to_die_boundary
spread_pins $east_group [expr { $centre + 100 }] [expr { $core_ux - 40 }] $die_uy Metal4

# West edge, south to north, in the north band above the west macro
# column: test, resets and ring clock, ring, alarm nearest the
# consistency unit.
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set west [concat \
  scan_en test_mode [bus scan_in 8] [bus scan_out 8] \
  rst_n ring_rst_n ring_clk \
  ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] \
  alm_ready alm_valid [bus alm_vector 8]]

set band_bottom [flow_um [macro_band_bottom]]
set count [llength $west]
set from [expr { $band_bottom + 10 }]
set to [expr { $core_uy - 10 }]
set step [expr { ($to - $from) / ($count - 1) }]
set index 0
foreach name $west {
  set y [expr { $from + $index * $step }]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
    -pin_size {1.00 0.30} -force_to_die_boundary
  incr index
}

# every signal port placed here, and only here
set placed [expr { [llength $north] + [llength $west] }]
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } {
    continue
  }
  incr ports
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    flow_fail "port [$bterm getName] has no place on the edge"
  }
}
if { $ports != $placed } {
  flow_fail "placed $placed pins for $ports signal ports"
}
puts "pins: [llength $west_group] + 1 + [llength $east_group] north, $count west"
