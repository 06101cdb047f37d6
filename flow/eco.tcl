# ECO stage on the routed database, run as the post-fill hook of the final
# stage: it reads the routed block that the stage loaded, repairs hold,
# slew, capacitance and fanout on parasitics extracted from the routed
# wires, routes the changed nets again and writes 6_1_fill.odb, which the
# final report, the GDS and sign-off then read. The first round runs in the
# stage's own session; each later one runs in a session of its own
# (ECO_ROUND set), which reads the database that the round before wrote.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/layers.tcl

if { [info exists ::env(ECO_ROUND)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_ROUND_IN)
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  if { [llength $::env(CORNERS)] > 1 } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    # one corner: its own layer values, and the wire values that the flow's
    # file gives it
    source $::env(FLOW_DIR)/rc_$::env(CORNERS).tcl
    set stream [open $::env(LAYER_PARASITICS_FILE)]
    foreach line [split [read $stream] "\n"] {
      if { [string match "set_wire_rc -corner $::env(CORNERS) *" $line] } {
        eval $line
      }
    }
    close $stream
  }
}

set block [ord::get_db_block]

# port budgets follow the built tree
# The port delays count from the register nearest the mean clock arrival,
# chosen when the constraints are read, so the fourth round reads them only
# once its extraction is in, as sign-off does.
proc eco_constraints { } {
  set ::clock_tree_built 1
  uplevel #0 { source $::env(TREE_SDC_FILE) }
  set_propagated_clock [all_clocks]
}
if { ![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) ne "fourth" } {
  eco_constraints
}

# parasitics from a session of its own (flow/eco_extract.tcl)
proc eco_extract { odb label } {
  set prefix $::env(OBJECTS_DIR)/eco_$label
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_PREFIX=$prefix \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/eco_extract_$label.log $::env(FLOW_DIR)/eco_extract.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Liberty's fanout limit of 8, counted here from the database: the timer's
# own fanout count stops this session with a segmentation fault once both
# corners are loaded. Antenna diodes are no load.
proc eco_fanout_violations { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        incr loads
      }
    }
    if { $loads > 8 } {
      incr count
    }
  }
  return $count
}

proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts [format "ECO %s: %d slew, %d capacitance and %d fanout violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [eco_fanout_violations]]
}

# what the repair may touch
# Every instance and its master and place are recorded, and each net's
# pins, so that afterwards the nets whose pins changed or moved are the
# ones routed again.
proc eco_snapshot { } {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $insts
}

proc eco_net_pins { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# one round: the repairs that the caller gives, legalization of new and
# resized cells only, and an incremental route of every net whose pins
# changed or moved
proc eco_round { label repairs } {
  set block [ord::get_db_block]
  remove_fillers
  flow_routing_layers
  global_route -start_incremental

  set insts_before [eco_snapshot]
  set nets_before [eco_net_pins]
  # A repair that stops is reported and the round goes on to route what it
  # changed, since sign-off judges the result.
  if { [catch { uplevel #0 $repairs } message] } {
    puts "ECO $label: repair stopped: $message"
  }

  # Only new and resized cells move: the rest are locked for legalization.
  set_placement_padding -global -left 0 -right 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $insts_before $name]
         && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed, or whose instances moved or changed master
  set insts_after [eco_snapshot]
  set moved {}
  dict for {name state} $insts_after {
    if { ![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state } {
      dict set moved $name 1
    }
  }
  set nets_after [eco_net_pins]
  set touched 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set dirty [expr { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name] }]
    if { !$dirty } {
      foreach iterm [$net getITerms] {
        if { [dict exists $moved [[$iterm getInst] getName]] } {
          set dirty 1
          break
        }
      }
    }
    if { $dirty } {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO $label: [dict size $moved] instances new, moved or resized, $touched nets to route again"

  global_route -end_incremental

  # A round that changed nothing keeps its wires as they are, unless it
  # took diodes off their nets: in run B5 such a round left the extracted
  # load of SRAM address nets 11 fF short until the router ran again.
  if { $touched > 0 || [info exists ::eco_diodes_toggled] } {
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$label.rpt \
      -or_seed $::env(OR_SEED) -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
    detailed_route {*}$route_args

    # The new wires can break the antenna rule where they reach new cells,
    # such as hold buffers behind an input port, which the diodes of global
    # routing never saw.
    if { [repair_antennas -iterations 5 -ratio_margin 30] } {
      detailed_route {*}$route_args
    }
  }
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
  flow_check_supply_pins
}

# No pin swaps: a swap keeps a net's instances, so the incremental global
# router keeps its old route to the swapped pin, and a later repair of that
# net stops (RSZ-0074 in runs P10 and B5).

# Antenna diodes are taken off their nets while slew and capacitance are
# repaired, because the resizer counts them as fanout. In a first trial it
# split the four nets that they took over the fanout limit of 8 with
# splitters of sg13g2_buf_1, and with those barred with delay cells, which
# then drove 0.24 pF of routed wire at 1.3 to 1.9 ns. Delay cells and the
# weakest buffers serve the hold repair only.
proc eco_diodes_off { } {
  set ::eco_diodes_toggled 1
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend diodes [list $iterm $net]
      $iterm disconnect
    }
  }
  return $diodes
}

proc eco_diodes_on { diodes } {
  foreach entry $diodes {
    lassign $entry iterm net
    $iterm connect $net
  }
}

set ::weak_cells [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2 sg13g2_dlygate*}]
set ::delay_cells [get_lib_cells sg13g2_dlygate*]

proc eco_repair_electrical { } {
  set_dont_use $::weak_cells
  set diodes [eco_diodes_off]
  set stopped [catch { repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose } message]
  eco_diodes_on $diodes
  unset_dont_use $::weak_cells
  if { $stopped } {
    error $message
  }
}

proc eco_repair_timing { } {
  set_dont_use $::weak_cells
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -verbose
  unset_dont_use $::weak_cells
}

# a later round in a session of its own, whose lines join this log
proc eco_child { round input output { corners "" } } {
  set log $::env(LOG_DIR)/eco_round_$round.log
  if { $corners eq "" } {
    set corners $::env(CORNERS)
  }
  exec -ignorestderr env ECO_ROUND=$round ECO_ROUND_IN=$input ECO_ROUND_OUT=$output CORNERS=$corners \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) -log $log $::env(FLOW_DIR)/eco.tcl
  set stream [open $log r]
  foreach line [split [read $stream] "\n"] {
    if { [string match "ECO *" $line] } {
      puts $line
    }
  }
  close $stream
}

proc eco_electrical_count { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [eco_fanout_violations] }]
}

proc eco_run_first { } {
  eco_extract $::env(RESULTS_DIR)/5_route.odb before
  eco_report "before repair"
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/eco_electrical_before.rpt
  report_checks -path_delay min -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/eco_hold_before.rpt

  # first round: electrical limits, then setup, then hold with the margin
  eco_round first {
    eco_repair_electrical
    eco_repair_timing
  }
  orfs_write_db $::env(OBJECTS_DIR)/eco_first.odb

  # Second round on the wires of the first, whose new nets were timed on
  # estimates. Each later round starts from a fresh global route: in one
  # session, the second round's repairs stopped on nets whose global routes
  # no longer reached all their pins (RSZ-0074, runs P10 and B5).
  eco_child second $::env(OBJECTS_DIR)/eco_first.odb $::env(OBJECTS_DIR)/eco_second.odb

  # Third round: slew, capacitance and fanout after the last timing change,
  # on the wires of the second. Run B3 ended with two flip-flop outputs over
  # their capacitance limit after a round that repaired timing only.
  eco_child third $::env(OBJECTS_DIR)/eco_second.odb $::env(OBJECTS_DIR)/eco_third.odb

  # Fourth round: hold at the fast corner alone, in mode func, with the
  # constraints read after the extraction, as sign-off reads them. The port
  # delays count from the register nearest the mean clock arrival, which
  # the earlier rounds chose before their extraction was in, with both
  # corners loaded and the test inputs free; on run R5 sign-off read the
  # ch_data[17] input at +0.042 ns of fast hold where this stage had read
  # +0.06 ns.
  set ::env(SIGNOFF_MODE) func
  eco_child fourth $::env(OBJECTS_DIR)/eco_third.odb $::env(RESULTS_DIR)/6_1_fill.odb fast
  unset ::env(SIGNOFF_MODE)
}

proc eco_run_second { } {
  eco_extract $::env(ECO_ROUND_IN) first
  eco_report "after the first round"
  eco_round second {
    eco_repair_timing
  }
  orfs_write_db $::env(ECO_ROUND_OUT)
}

# port names
# A net that keeps a port's name after a buffer has taken that port over
# is written into the netlist as the port itself, which reads as a loop
# through the buffer and two drivers on the port. Such a net is renamed.
proc eco_port_names { } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [[ord::get_db_block] findNet [$bterm getName]]
    if { $net ne "NULL" && [$bterm getNet] ne $net } {
      puts "ECO: net [$net getName] renamed, since port [$bterm getName] is on [[$bterm getNet] getName]"
      $net rename "[$bterm getName]_inner"
    }
  }
}

# The repair times the paths that it changes on estimated wires, which
# read these inputs' hold high: on run R5's layout it reached +0.062 ns on
# its estimate where the routed and extracted result read +0.040 ns, and a
# second pass on that extraction saw the path at +0.060 ns once it began
# and added nothing. So each pass repairs 0.02 ns further beyond the
# margin, and the round routes, extracts and passes again, up to three
# times, until the extracted hold reaches the margin.
proc eco_run_fourth { } {
  eco_extract $::env(ECO_ROUND_IN) third
  eco_constraints
  eco_report "after the third round, fast corner alone"
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set ::eco_pass $pass
    set worst [sta::worst_slack -scene fast -min]
    if { $worst >= $::env(ECO_HOLD_MARGIN) } {
      break
    }
    eco_round fourth_$pass {
      set_dont_use $::weak_cells
      unset_dont_use $::delay_cells
      repair_timing -hold -hold_margin [expr { $::env(ECO_HOLD_MARGIN) + 0.02 * $::eco_pass }] -skip_pin_swap -verbose
      unset_dont_use $::weak_cells
    }
    set pass_odb $::env(OBJECTS_DIR)/eco_fourth_$pass.odb
    orfs_write_db $pass_odb
    eco_extract $pass_odb fourth_$pass
    eco_report "after pass $pass of the fourth round, fast corner alone"
  }
  eco_port_names
  orfs_write_db $::env(ECO_ROUND_OUT)
  report_checks -path_delay min -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/eco_hold_final.rpt
}

proc eco_run_third { } {
  eco_extract $::env(ECO_ROUND_IN) second
  eco_report "after the second round"
  if { [eco_electrical_count] > 0 } {
    eco_round third {
      eco_repair_electrical
    }
  } else {
    puts "ECO third: no slew, capacitance or fanout violation, nothing to repair"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  eco_port_names
  orfs_write_db $::env(ECO_ROUND_OUT)
  eco_extract $::env(ECO_ROUND_OUT) after
  eco_report "after repair"
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/eco_electrical_after.rpt
  report_checks -path_delay min -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/eco_hold_after.rpt
}

if { [info exists ::env(ECO_ROUND)] } {
  eco_run_$::env(ECO_ROUND)
} else {
  eco_run_first
}
