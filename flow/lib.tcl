# procedures shared by the flow hooks and the layout check

proc flow_fail { message } {
  puts "FLOW FAIL: $message"
  utl::error FLW 900 $message
}

proc flow_um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDefUnits] }]
}

proc flow_dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDefUnits]) }]
}

proc flow_core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# macros by wrapper instance and master size, so that a change of the
# instance path around a wrapper still finds it
proc flow_find_macro { wrapper size } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    if { [string first "_${size}_" [$master getName]] < 0 } {
      continue
    }
    if { [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    flow_fail "expected one macro $wrapper ($size), found [llength $found]"
  }
  return [lindex $found 0]
}

proc flow_block_insts { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

# Constraint checks. The SDC is read again from the plain copy taken at
# synthesis (1_2_yosys.sdc), because 1_synth.sdc and the stage SDCs are
# written back by write_sdc and have already lost any name that matched
# nothing.
proc flow_check_sdc_names { sdc_file } {
  if { ![file exists $sdc_file] } {
    flow_fail "constraints $sdc_file not found"
  }
  tee -variable messages -quiet [list read_sdc $sdc_file]
  set misses {}
  foreach line [split $messages "\n"] {
    if { [regexp {STA-(0363|0366|0367|0368|0369|0471)|not found|no valid objects} $line] } {
      lappend misses $line
    }
  }
  foreach line $misses {
    puts "  $line"
  }
  if { [llength $misses] > 0 } {
    flow_fail "constraints in $sdc_file name objects that do not exist ([llength $misses] warnings)"
  }
  puts "constraints: every name in $sdc_file matches"
}

proc flow_check_endpoints { stage } {
  tee -variable messages -quiet { check_setup -verbose -unconstrained_endpoints -no_clock }
  set lines [split [string trim $messages] "\n"]
  if { [string trim $messages] ne "" } {
    foreach line [lrange $lines 0 40] {
      puts "  $line"
    }
    flow_fail "$stage: unconstrained endpoints or unclocked registers"
  }
  puts "$stage: every endpoint is constrained"
}

# every supply pin of every instance on VDD or VSS
proc flow_check_supply_pins { } {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      set want [expr { $type eq "POWER" ? "VDD" : "VSS" }]
      if { $net eq "NULL" || [$net getName] ne $want } {
        incr open
        if { $open <= 20 } {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $want"
        }
      }
    }
  }
  if { $open > 0 } {
    flow_fail "$open supply pins are not connected"
  }
}

# flow settings as the stage saw them, for the layout check
proc flow_write_settings { stage } {
  set names {DESIGN_NAME PLATFORM CORNERS NUM_CORES OR_SEED DIE_AREA CORE_AREA
    ABC_AREA REMOVE_ABC_BUFFERS SYNTH_HIERARCHICAL PLACE_DENSITY MACRO_PLACE_HALO
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER GPL_TIMING_DRIVEN NORTH_PIN_ORDER SDC_FILE}
  set stream [open $::env(RESULTS_DIR)/settings_$stage.tcl w]
  foreach name $names {
    if { [info exists ::env($name)] } {
      puts $stream [list set flow_setting($name) $::env($name)]
    }
  }
  close $stream
}

# Macro legality: placed and fixed, R0 or MX, inside the core, on the
# manufacturing grid, no two overlapping. Returns the faults; the flow
# stops on any.
proc flow_macro_faults { } {
  set faults {}
  lassign [flow_core_box] core_lx core_ly core_ux core_uy
  set grid 5
  set macros [flow_block_insts]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if { $status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER" } {
      lappend faults "$name is $status, not fixed"
    }
    if { [lsearch -exact {R0 MX} [$inst getOrient]] < 0 } {
      lappend faults "$name is [$inst getOrient], only R0 and MX face the pins to a channel"
    }
    if { [$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy } {
      lappend faults "$name leaves the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  set count [llength $macros]
  for { set i 0 } { $i < $count } { incr i } {
    set a [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $faults
}

proc flow_check_macros { } {
  set faults [flow_macro_faults]
  foreach fault $faults {
    puts "  $fault"
  }
  if { [llength $faults] > 0 } {
    flow_fail "[llength $faults] macro placement faults"
  }
  puts "macros: [llength [flow_block_insts]] placed legally"
}

# synchronizer instance paths, from the list written at synthesis
proc flow_sync_paths { file } {
  if { ![file exists $file] } {
    flow_fail "synchronizer list $file not found"
  }
  set paths {}
  set stream [open $file r]
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] == 2 } {
      lappend paths [lindex $line 0]
    }
  }
  close $stream
  return $paths
}

# {instance stageN} when a flop is a stage of a synchronizer
proc flow_sync_stage { paths name } {
  foreach path $paths {
    set prefix "$path."
    if { [string first $prefix $name] != 0 } {
      continue
    }
    set rest [string range $name [string length $prefix] end]
    if { [regexp {^(stage[0-9]+)(\$|_reg|\[|$)} $rest -> stage] } {
      return [list $path $stage]
    }
  }
  return {}
}

# clock port behind a flop's CLK pin, back through buffers, inverters and
# clock gates, and whether the edge is inverted on the way
proc flow_clock_root { inst } {
  set iterm [$inst findITerm CLK]
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return [list "" $inverted]
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [flow_net_driver $net]
    if { $driver eq "" } {
      return [list "" $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp_} $master] } {
      set iterm [$cell findITerm CLK]
    } elseif { [regexp {^sg13g2_buf_} $master] } {
      set iterm [$cell findITerm A]
    } elseif { [regexp {^sg13g2_inv_} $master] } {
      set iterm [$cell findITerm A]
      set inverted [expr { !$inverted }]
    } else {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}

proc flow_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Cells of each FFT stage: its registers and the gates in their D cones,
# back to the nearest register or macro. A net of more than 40 loads (a
# reset, an enable or a scan tree) ends a cone, so such trees join no stage.
proc flow_fft_stages { } {
  set block [ord::get_db_block]
  set members [dict create]
  set owner [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if { [regexp {^u_fft\.u_stage([0-9]+)\.} [$inst getName] -> stage] && [flow_is_register $inst] } {
      dict lappend members $stage $inst
      lappend front [list $inst $stage]
    }
  }
  while { [llength $front] > 0 } {
    set next {}
    foreach entry $front {
      lassign $entry inst stage
      set register [flow_is_register $inst]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || ($register && [[$iterm getMTerm] getName] ne "D") } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 41 } {
          continue
        }
        set driver [flow_net_driver $net]
        if { $driver eq "" } {
          continue
        }
        set cell [$driver getInst]
        if { [[$cell getMaster] isBlock] || [flow_is_register $cell] } {
          continue
        }
        set key [list [$cell getName] $stage]
        if { [dict exists $owner $key] } {
          continue
        }
        dict set owner $key 1
        dict lappend members $stage $cell
        lappend next [list $cell $stage]
      }
    }
    set front $next
  }
  return $members
}

proc flow_is_register { inst } {
  return [regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]
}

# Where an FFT stage has cells within 150 um of both long edges of a macro,
# the cells on the side with fewer go past the macro's open end, in the
# order they had, for the detailed placer to legalize. Returns the cells
# moved, and leaves in ::fft_stage_keepouts the band that each left.
proc flow_fft_stage_sides { } {
  set ::fft_stage_keepouts {}
  set block [ord::get_db_block]
  lassign [flow_core_box] core_lx core_ly core_ux core_uy
  set band [flow_dbu 150]
  set spread [flow_dbu 100]
  set clearance [flow_dbu 20]
  set moved {}
  dict for {stage cells} [flow_fft_stages] {
    foreach macro [flow_block_insts] {
      set box [$macro getBBox]
      set above {}
      set below {}
      set near_above 0
      set near_below 0
      foreach cell $cells {
        lassign [$cell getLocation] x y
        if { $x < [$box xMin] || $x > [$box xMax] } {
          continue
        }
        if { $y >= [$box yMax] } {
          lappend above $cell
          if { $y < [$box yMax] + $band } {
            incr near_above
          }
        } elseif { $y <= [$box yMin] } {
          lappend below $cell
          if { $y > [$box yMin] - $band } {
            incr near_below
          }
        }
      }
      if { $near_above == 0 || $near_below == 0 } {
        continue
      }
      set side [expr { $near_above < $near_below ? $above : $below }]
      if { $near_above < $near_below } {
        lappend ::fft_stage_keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $band }]]
      } else {
        lappend ::fft_stage_keepouts [list [$box xMin] [expr { [$box yMin] - $band }] [$box xMax] [$box yMin]]
      }
      set span [expr { double([$box xMax] - [$box xMin]) }]
      if { $core_ux - [$box xMax] < [flow_dbu 10] } {
        set open west
      } elseif { [$box xMin] - $core_lx < [flow_dbu 10] } {
        set open east
      } else {
        set open nearer
      }
      foreach cell $side {
        lassign [$cell getLocation] x y
        set west [expr { $open eq "west" || ($open eq "nearer" && $x - [$box xMin] < [$box xMax] - $x) }]
        if { $west } {
          set x [expr { [$box xMin] - $clearance - round(($x - [$box xMin]) / $span * $spread) }]
        } else {
          set x [expr { [$box xMax] + $clearance + round(([$box xMax] - $x) / $span * $spread) }]
        }
        $cell setLocation $x $y
        lappend moved $cell
      }
      puts "FFT stage $stage: [llength $side] cells moved past the open end of [$macro getName] ($near_above within 150 um above it, $near_below below)"
    }
  }
  return $moved
}
