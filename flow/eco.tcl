# ECO stage on the routed database, run as the post-fill hook of the final
# stage: it reads the routed block that the stage loaded, repairs hold,
# slew, capacitance and fanout on parasitics extracted from the routed
# wires, routes the changed nets again and writes 6_1_fill.odb, which the
# final report, the GDS and sign-off then read.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/layers.tcl

set block [ord::get_db_block]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics from a session of its own (flow/eco_extract.tcl)
proc eco_extract { odb label } {
  set prefix $::env(OBJECTS_DIR)/eco_$label
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_PREFIX=$prefix \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/eco_extract_$label.log $::env(FLOW_DIR)/eco_extract.tcl
  foreach corner {slow fast} {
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
  foreach corner {slow fast} {
    puts [format "ECO %s, corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $label $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts [format "ECO %s: %d slew, %d capacitance and %d fanout violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [eco_fanout_violations]]
}

eco_extract $::env(RESULTS_DIR)/5_route.odb before
eco_report "before repair"
report_check_types -max_slew -max_capacitance -violators \
  > $::env(REPORTS_DIR)/eco_electrical_before.rpt
report_checks -path_delay min -group_path_count 20 -format end \
  > $::env(REPORTS_DIR)/eco_hold_before.rpt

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

remove_fillers
flow_routing_layers
global_route -start_incremental

set insts_before [eco_snapshot]
set nets_before [eco_net_pins]

# repairs: electrical limits first, then hold with the margin, then setup
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -verbose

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
puts "ECO: [dict size $moved] instances new, moved or resized, $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
flow_check_supply_pins
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_extract $::env(RESULTS_DIR)/6_1_fill.odb after
eco_report "after repair"
report_check_types -max_slew -max_capacitance -violators \
  > $::env(REPORTS_DIR)/eco_electrical_after.rpt
report_checks -path_delay min -group_path_count 20 -format end \
  > $::env(REPORTS_DIR)/eco_hold_after.rpt
