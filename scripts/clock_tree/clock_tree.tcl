# clock network of a routed database at one corner, for clock_tree_table.py
#
# A load on a clock net that is no buffer, inverter, clock gate, register
# clock pin or macro pin is written as "other", and the table refuses it.

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

foreach name {CLOCK_TREE_ODB CLOCK_TREE_SDC CLOCK_TREE_SPEF CLOCK_TREE_CORNER CLOCK_TREE_LIBERTY
              CLOCK_TREE_SRAM_LIBERTY CLOCK_TREE_MODE CLOCK_TREE_DUMP} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set dump $::env(CLOCK_TREE_DUMP)
file delete -force $dump
set corner $::env(CLOCK_TREE_CORNER)
foreach name {CLOCK_TREE_ODB CLOCK_TREE_SDC CLOCK_TREE_SPEF CLOCK_TREE_LIBERTY} {
  if { ![file isfile $::env($name)] } {
    fail "missing $::env($name) ($name)"
  }
}
if { ![file isdirectory $::env(CLOCK_TREE_SRAM_LIBERTY)] } {
  fail "missing SRAM Liberty folder $::env(CLOCK_TREE_SRAM_LIBERTY)"
}

# libraries and database
# The SRAM views are read once the database names its macros.
set liberty $::env(CLOCK_TREE_LIBERTY)
read_liberty $liberty
read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$::env(CLOCK_TREE_ODB) holds no block"
}
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  set file $::env(CLOCK_TREE_SRAM_LIBERTY)/${master}_$corner.lib
  if { ![file isfile $file] } {
    fail "no Liberty of macro $master at $corner ($file)"
  }
  read_liberty $file
}

# clock gates and their clock pins, and the pins' load limits, from the
# Liberty text, which OpenSTA does not return
set gate_clock_pins {}
set load_limits {}
set load_unit ""
set stream [open $liberty]
set cell ""
set pin ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
    set cell $name
    set pin ""
  } elseif { [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
    set pin $name
  } elseif { [regexp {clock_gate_clock_pin\s*:\s*"?true} $line] } {
    dict set gate_clock_pins $cell $pin
  } elseif { $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> limit] } {
    dict set load_limits $cell/$pin $limit
  } elseif { [regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $line -> unit] } {
    set load_unit [string tolower $unit]
  }
}
close $stream
if { [dict size $gate_clock_pins] == 0 } {
  fail "no integrated clock gate found in $liberty"
}
if { $load_unit ne "pf" } {
  fail "$liberty gives capacitance in '$load_unit', not in pF"
}
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} [exec grep -m1 nom_voltage $liberty] -> supply] } {
  fail "no nom_voltage in $liberty"
}

# parasitics
# The extraction names hierarchy with its own divider, which is set only
# while the file is read.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CLOCK_TREE_SPEF)] 1]
if { $divider eq "" } {
  fail "no *DIVIDER in $::env(CLOCK_TREE_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(CLOCK_TREE_SPEF)
sta::set_path_divider /

# constraints as sign-off reads them in this mode
set ::SIGNOFF_MODE $::env(CLOCK_TREE_MODE)
set ::env(SIGNOFF_MODE) $::env(CLOCK_TREE_MODE)
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ns -capacitance pF -resistance kOhm
set scene [sta::cmd_scene]

proc plain { object } {
  string map {\\ {}} [get_full_name $object]
}

proc output_pin { inst } {
  set found ""
  set pins [$inst pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [sta::pin_direction $pin] eq "output" } {
      set found $pin
    }
  }
  $pins finish
  return $found
}

# arrival of the source's rising edge, which is a fall where the path inverts
proc arrival { pin inverted side } {
  get_property $pin arrival_${side}_[expr { $inverted ? "fall" : "rise" }]
}

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers $pin 1
}

set out [open $dump.part w]
proc emit { args } {
  puts $::out [join $args \t]
}
emit database [file normalize $::env(CLOCK_TREE_ODB)] [file normalize $::env(CLOCK_TREE_SDC)] $::env(CLOCK_TREE_MODE)
emit corner $corner [file normalize $::env(CLOCK_TREE_SPEF)] $supply

# walk of each clock from its source
set cells 0
set sinks 0
set walked_nets {}
foreach clock [all_clocks] {
  if { [$clock is_virtual] } {
    continue
  }
  set clock_name [get_name $clock]
  foreach source [$clock sources] {
    if { ![$source is_top_level_port] } {
      fail "clock $clock_name starts at [plain $source], which is no port"
    }
    emit clock $clock_name [format %.4f [sta::time_sta_ui [$clock period]]] [plain $source]
    set queue [list [list $source 0 0 [plain $source]]]
    while { [llength $queue] } {
      set queue [lassign $queue entry]
      lassign $entry driver level inverted driver_name
      # a port reaches its net through its term
      if { $level == 0 } {
        set net [[$driver term] net]
      } else {
        set net [$driver net]
      }
      set net_name [plain $net]
      dict set walked_nets $net_name 1
      set counts [dict create cell 0 dummy 0 register 0 gate 0 macro 0 other 0]
      set worst_sink_slew 0.0
      set load_pins 0
      set worst_load_slew ""
      set worst_load_pin -
      set unread {}
      set loads [$net pin_iterator]
      while { [$loads has_next] } {
        set pin [$loads next]
        if { $pin eq $driver || ![$pin is_load] } {
          continue
        }

        # worst transition over every load pin
        incr load_pins
        set slew [get_property $pin slew_max]
        if { ![string is double -strict $slew] } {
          lappend unread [plain $pin]
        } elseif { $worst_load_slew eq "" || $slew > $worst_load_slew } {
          set worst_load_slew $slew
          set worst_load_pin [plain $pin]
        }

        if { [$pin is_top_level_port] } {
          emit other $clock_name [plain $pin] port $driver_name
          dict incr counts other
          continue
        }
        set inst [$pin instance]
        set view [$inst liberty_cell]
        set master [[$inst cell] name]
        set port [$pin port_name]
        set kind other
        if { [[sta::sta_to_db_inst $inst] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
          set kind macro
        } elseif { $view eq "NULL" } {
          set kind other
        } elseif { [dict exists $gate_clock_pins $master] } {
          set kind [expr { [dict get $gate_clock_pins $master] eq $port ? "gate" : "other" }]
        } elseif { [dict exists $registers $pin] } {
          set kind register
        } elseif { [$view is_buffer] || [$view is_inverter] } {
          set kind cell
        }
        if { $kind in {macro register gate} } {
          set worst_sink_slew [expr { max($worst_sink_slew, $slew) }]
          emit sink $clock_name [expr { $level + 1 }] [plain $pin] $kind $driver_name \
            [format %.6f [arrival $pin $inverted min]] [format %.6f [arrival $pin $inverted max]] [format %.6f $slew] \
            [format %.6f [get_property [$pin liberty_port] capacitance]]
          incr sinks
        }
        if { $kind eq "other" } {
          emit other $clock_name [plain $pin] $master $driver_name
        }
        if { $kind in {cell gate} } {
          set output [output_pin $inst]
          if { ![info exists master_pins($master)] } {
            set master_pins($master) [list [$inst liberty_cell] [$pin liberty_port] \
              [expr { $output eq "" ? "" : [$output liberty_port] }]]
          }
          set flip [expr { $kind eq "cell" && [$view is_inverter] ? !$inverted : $inverted }]
          if { $output eq "" || [$output net] eq "NULL" } {
            set kind dummy
          }
          lappend found($driver) [list $inst $master $kind $output $flip]
        }
        dict incr counts $kind
      }
      $loads finish

      # the driver's own line, once its net is known
      set caps [format "%.6f\t%.6f" [expr { [$net pin_capacitance $scene max] * 1e12 }] \
        [expr { [$net wire_capacitance $scene max] * 1e12 }]]
      set tally [join [lmap kind {cell dummy register gate macro other} { dict get $counts $kind }] \t]
      if { $level == 0 } {
        emit port $clock_name $driver_name $net_name $tally $caps [format %.6f $worst_sink_slew]
      } else {
        emit {*}$pending($driver) $net_name $tally $caps \
          [format %.6f [arrival $driver $inverted min]] [format %.6f [arrival $driver $inverted max]] \
          [format %.6f [get_property $driver slew_max]] [format %.6f $worst_sink_slew]
        unset pending($driver)
      }
      # A pin without a number leaves the net without a value, so the table
      # refuses it instead of reading a smaller worst.
      if { [llength $unread] } {
        emit net $clock_name $net_name $driver_name $load_pins - [lindex $unread 0]
      } elseif { $worst_load_pin eq "-" } {
        emit net $clock_name $net_name $driver_name $load_pins - -
      } else {
        emit net $clock_name $net_name $driver_name $load_pins [format %.6f $worst_load_slew] $worst_load_pin
      }

      if { ![info exists found($driver)] } {
        continue
      }
      foreach load $found($driver) {
        lassign $load inst master kind output flip
        set name [plain $inst]
        set area [format %.4f [get_property [$inst liberty_cell] area]]
        set kind_word $kind
        if { $kind eq "cell" } {
          set kind_word [expr { [[$inst liberty_cell] is_inverter] ? "inverter" : "buffer" }]
        }
        incr cells
        if { $kind eq "dummy" } {
          emit cell $clock_name [expr { $level + 1 }] $name $master $kind_word $area $net_name - \
            0 0 0 0 0 0 0.0 0.0 - - - 0.0
          continue
        }
        set pending($output) [list cell $clock_name [expr { $level + 1 }] $name $master $kind_word $area $net_name]
        lappend queue [list $output [expr { $level + 1 }] $flip $name]
      }
      unset found($driver)
    }
  }
}

# each master's clock input load, output limit and drive
foreach master [lsort [array names master_pins]] {
  lassign $master_pins($master) view input output
  set limit -
  set drive -
  if { $output ne "" } {
    set key $master/[$output name]
    if { [dict exists $load_limits $key] } {
      set limit [dict get $load_limits $key]
    }
    set drive [format %.6f [get_property $output drive_resistance]]
  }
  emit master $master [format %.4f [get_property $view area]] \
    [format %.6f [get_property $input capacitance]] $limit $drive
}

# every net the database marks as a clock, for the coverage check
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    emit clock_net [$net getName]
  }
}

# routed length of each walked net
set lengths [file rootname $dump].lengths.csv
file delete -force $lengths
sta::redirect_string_begin
report_wire_length -net [dict keys $walked_nets] -detailed_route -file $lengths
sta::redirect_string_end
set stream [open $lengths]
gets $stream header
set measured 0
while { [gets $stream line] >= 0 } {
  if { ![regexp {^drt:\s+(\S+)\s+([0-9.eE+-]+)\s+(\d+)\s*$} $line -> net length pins] } {
    fail "cannot read line of $lengths: $line"
  }
  emit length $net $length
  incr measured
}
close $stream
file delete -force $lengths
if { $measured != [dict size $walked_nets] } {
  fail "routed length of $measured of [dict size $walked_nets] clock nets"
}

emit end $cells $sinks
close $out
file rename -force $dump.part $dump
puts "clock tree at $corner: $cells cells, $sinks sinks, [dict size $walked_nets] nets"
