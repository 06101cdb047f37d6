# standard-cell area of AREA_ODB by class, from the names that synthesis,
# the flow and its hooks give the cells, and the root nets of the largest
# trees of inserted buffers
#
# A cell that fits no class fails the report, so that a new step of the
# flow cannot hide its cells among the logic.

foreach name {AREA_REPORT AREA_DATA} {
  if { [info exists ::env($name)] } {
    file delete -force $::env($name)
  }
}
if { ![info exists ::env(AREA_ODB)] } {
  puts "FAIL AREA_ODB is not set"
  exit 1
}
if { ![file exists $::env(AREA_ODB)] } {
  puts "FAIL missing database $::env(AREA_ODB)"
  exit 1
}
if { ![info exists ::env(PDK_ROOT)] } {
  puts "FAIL PDK_ROOT is not set"
  exit 1
}
set top [expr { [info exists ::env(AREA_TOP)] ? $::env(AREA_TOP) : 20 }]
if { ![string is integer -strict $top] || $top < 1 } {
  puts "FAIL AREA_TOP must be a positive count, not '$top'"
  exit 1
}

# Only the cells' functions are needed, so one corner's Liberty is enough.
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if { ![file exists $liberty] } {
  puts "FAIL missing $liberty"
  exit 1
}
read_liberty $liberty
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL $::env(AREA_ODB) holds no block"
  exit 1
}
set micron [$block getDbUnitsPerMicron]

# clock gates
# No timing query returns the integrated clock gates, and all_registers
# leaves them out, so they are taken from the Liberty attribute.
set gate_masters [dict create]
set stream [open $liberty]
set cell ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
    set cell $name
  } elseif { [string match "*clock_gating_integrated_cell*" $line] } {
    dict set gate_masters $cell 1
  }
}
close $stream
if { [dict size $gate_masters] == 0 } {
  puts "FAIL no integrated clock gate found in $liberty"
  exit 1
}

# registers
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}
set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [[sta::sta_to_db_inst $cell] getName] 1
}

# Classes in report order. A class with a name pattern takes exactly the
# cells of that name, and kind says what their master must be: a buffer or
# inverter, or an antenna cell. The names come from the resizer's
# repair_design (fanout, wire, load_slew, max_cap), repair_timing
# (rebuffer, split, hold) and buffer_ports (input, output), the tree
# builder (clkbuf, delaybuf, clkload), repair_antennas (ANTENNA) and the
# flow's own hooks (the rest).
set classes {
  logic                                     {}                                       {}
  flip-flops                                {}                                       {}
  latches                                   {}                                       {}
  {clock gates}                             {}                                       {}
  {tie cells}                               {}                                       {}
  {synthesis buffers}                       {}                                       {}
  {fanout repair}                           {^fanout\d+$}                            buffer
  {slew and capacitance repair}             {^(wire|load_slew|max_cap)\d+$}          buffer
  {setup repair}                            {^(rebuffer|split)\d+$}                  buffer
  {hold repair}                             {^hold\d+$}                              buffer
  {port buffers}                            {^(input|output)\d+$|^port_buffer_\d+$}  buffer
  {SRAM-pin buffers}                        {^sram_pin_buffer_\d+$}                  buffer
  {clock tree}                              {^(clkbuf|delaybuf)_}                    buffer
  {clock tree dummy loads}                  {^clkload\d+$}                           buffer
  {tree sink buffers}                       {^tree_sink_buffer_\d+$}                 buffer
  {tree far-load chains}                    {^tree_far_buffer_\d+$}                  buffer
  {clock-gate enable buffers}               {^gate_enable_buffer_\d+$}               buffer
  {SRAM clock branch}                       {^[A-Za-z0-9]+_(macro_root|macro_(east|west)(_\d+){1,2}|macro_delay_\d+|tree_delay_\d+)$} buffer
  {SRAM antenna diodes}                     {^macro_diode_\d+$}                      antenna
  {antenna repair diodes}                   {^ANTENNA_\d+}                           antenna
}
set class_names {}
set name_rules {}
foreach { class pattern kind } $classes {
  lappend class_names $class
  dict set count $class 0
  dict set area $class 0.0
  if { $pattern ne "" } {
    lappend name_rules [list $class $pattern $kind]
  }
}
set excluded_names {macros fill taps}
foreach class $excluded_names {
  dict set count $class 0
  dict set area $class 0.0
}

# every class whose cells sit in a buffer tree, for the root nets
set buffer_classes {{synthesis buffers}}
foreach rule $name_rules {
  if { [lindex $rule 2] eq "buffer" } {
    lappend buffer_classes [lindex $rule 0]
  }
}

set functions [dict create]
proc master_function { master } {
  global functions
  set name [$master getName]
  if { ![dict exists $functions $name] } {
    set cells [get_lib_cells -quiet */$name]
    if { [llength $cells] == 0 } {
      set function none
    } elseif { [[lindex $cells 0] is_buffer] } {
      set function buffer
    } elseif { [[lindex $cells 0] is_inverter] } {
      set function inverter
    } else {
      set function other
    }
    dict set functions $name $function
  }
  return [dict get $functions $name]
}

proc is_tie { master } {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    } else {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

# classification
# Netlist names are the synthesized ones (_123_, a $ from the cell
# mapping, or a hierarchical path), and only cells the tools did not make
# (source type other than TIMING) count as the design's own.
proc classify { inst } {
  global name_rules gate_masters flops latches
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if { [$master isBlock] } {
    return macros
  }
  if { $type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
    return fill
  }
  if { $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    return taps
  }
  foreach rule $name_rules {
    lassign $rule class pattern kind
    if { ![regexp $pattern $name] } {
      continue
    }
    if { $kind eq "antenna" && $type eq "CORE_ANTENNACELL" } {
      return $class
    }
    if { $kind eq "buffer" && [master_function $master] in {buffer inverter} } {
      return $class
    }
    return ""
  }
  if { [is_tie $master] } {
    return {tie cells}
  }
  if { [$inst getSourceType] eq "TIMING" || ![regexp {^_\d+_$|\$|\.} $name] } {
    return ""
  }
  if { [dict exists $gate_masters [$master getName]] } {
    return {clock gates}
  }
  if { [dict exists $flops $name] } {
    return flip-flops
  }
  if { [dict exists $latches $name] } {
    return latches
  }
  switch [master_function $master] {
    buffer { return {synthesis buffers} }
    none { return "" }
    default { return logic }
  }
}

set unknown {}
set instance_count 0
set buffers {}
foreach inst [$block getInsts] {
  incr instance_count
  set master [$inst getMaster]
  set class [classify $inst]
  if { $class eq "" } {
    lappend unknown "[$inst getName] ([$master getName], [$inst getSourceType])"
    continue
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  dict incr count $class
  dict set area $class [expr { [dict get $area $class] + $cell_area }]
  if { $class in $buffer_classes } {
    lappend buffers [list $inst $class $cell_area]
  }
}
if { [llength $unknown] > 0 } {
  puts "FAIL [llength $unknown] instances fit no class, the first ones:"
  foreach line [lrange $unknown 0 9] {
    puts "  $line"
  }
  exit 1
}

set total_count 0
set total_area 0.0
foreach class $class_names {
  incr total_count [dict get $count $class]
  set total_area [expr { $total_area + [dict get $area $class] }]
}
set counted $total_count
foreach class $excluded_names {
  incr counted [dict get $count $class]
}
if { $counted != $instance_count } {
  puts "FAIL $counted of $instance_count instances counted"
  exit 1
}

# root nets
# Each inserted buffer is followed up through the other inserted buffers
# and inverters to the net that a cell of the design, a port or a macro
# drives.
set buffer_names [dict create]
foreach entry $buffers {
  dict set buffer_names [[lindex $entry 0] getName] 1
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set roots [dict create]
proc root_of { net } {
  global roots buffer_names
  set path {}
  set result ""
  while { $result eq "" } {
    if { $net eq "NULL" } {
      set result [list (unconnected) - -]
      break
    }
    set name [$net getName]
    if { [dict exists $roots $name] } {
      set result [dict get $roots $name]
      break
    }
    if { [llength $path] > 1000 || $name in $path } {
      set result [list $name "(buffer loop)" -]
      break
    }
    lappend path $name
    set driver [net_driver $net]
    if { $driver eq "" } {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      if { [llength $ports] > 0 } {
        set result [list $name [lindex $ports 0] port]
      } else {
        set result [list $name "(no driver)" -]
      }
      break
    }
    set owner [$driver getInst]
    if { ![dict exists $buffer_names [$owner getName]] } {
      set result [list $name [$owner getName] [[$owner getMaster] getName]]
      break
    }
    set net [input_net $owner]
  }
  foreach name $path {
    dict set roots $name $result
  }
  return $result
}

set trees [dict create]
foreach entry $buffers {
  lassign $entry inst class cell_area
  set root [root_of [input_net $inst]]
  if { ![dict exists $trees $root] } {
    dict set trees $root [dict create count 0 area 0.0 classes [dict create]]
  }
  set tree [dict get $trees $root]
  dict incr tree count
  dict set tree area [expr { [dict get $tree area] + $cell_area }]
  set by_class [dict get $tree classes]
  dict incr by_class $class
  dict set tree classes $by_class
  dict set trees $root $tree
}
set ranked {}
dict for {root tree} $trees {
  lappend ranked [list $root [dict get $tree count] [dict get $tree area] [dict get $tree classes]]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $ranked]]

# report
set lines {}
lappend lines "standard cells of [file tail $::env(AREA_ODB)] ([$block getName])"
lappend lines ""
lappend lines [format "%-42s %8s %12s" class cells "area (um2)"]
foreach class $class_names {
  lappend lines [format "%-42s %8d %12.1f" $class [dict get $count $class] [dict get $area $class]]
}
lappend lines [format "%-42s %8d %12.1f" total $total_count $total_area]
lappend lines ""
lappend lines "not in the total"
foreach class $excluded_names {
  lappend lines [format "%-42s %8d %12.1f" $class [dict get $count $class] [dict get $area $class]]
}
lappend lines ""
lappend lines "root nets with the most inserted buffers ([llength $buffers] buffers on [llength $ranked] nets)"
lappend lines [format "%-40s %-56s %7s %10s  %s" net driver buffers "area (um2)" classes]
foreach entry [lrange $ranked 0 [expr { $top - 1 }]] {
  lassign $entry root buffer_count buffer_area by_class
  lassign $root net driver driver_master
  set parts {}
  dict for {class number} $by_class {
    lappend parts "$class $number"
  }
  lappend lines [format "%-40s %-56s %7d %10.1f  %s" $net "$driver ($driver_master)" $buffer_count $buffer_area [join $parts ", "]]
}
foreach line $lines {
  puts $line
}
if { [info exists ::env(AREA_REPORT)] } {
  set stream [open $::env(AREA_REPORT) w]
  puts $stream [join $lines "\n"]
  close $stream
}

if { [info exists ::env(AREA_DATA)] } {
  set stream [open $::env(AREA_DATA) w]
  puts $stream [join [list database [file tail $::env(AREA_ODB)]] "\t"]
  foreach class $class_names {
    puts $stream [join [list class $class [dict get $count $class] [format %.3f [dict get $area $class]]] "\t"]
  }
  puts $stream [join [list total $total_count [format %.3f $total_area]] "\t"]
  foreach class $excluded_names {
    puts $stream [join [list excluded $class [dict get $count $class] [format %.3f [dict get $area $class]]] "\t"]
  }
  foreach entry [lrange $ranked 0 [expr { $top - 1 }]] {
    lassign $entry root buffer_count buffer_area by_class
    set parts {}
    dict for {class number} $by_class {
      lappend parts "$class=$number"
    }
    puts $stream [join [list net {*}$root $buffer_count [format %.3f $buffer_area] [join $parts ";"]] "\t"]
  }
  close $stream
}
