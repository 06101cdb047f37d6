set root [file normalize [file join [file dirname [info script]] .. ..]]
set column $::env(RC_COLUMN)
set out $::env(RC_OUT)

# The cells' Liberty is the platform's copy, which the flow reads. The kit's
# own copy gives input pins capacitance ranges, whose upper values the timer
# takes for setup, about 0.11 ns worse on the routed layout of run B3.
foreach lib [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(RC_ODB)

# functional mode with a built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/drogue_spm.sdc
set_propagated_clock [all_clocks]

# parasitics of the column
switch -- $column {
  placement_platform {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  placement_fit {
    source $::env(RC_FILE)
    estimate_parasitics -placement
  }
  global_route_platform -
  global_route_fit {
    if { ![grt::have_routes] } {
      error "FAIL $::env(RC_ODB) holds no global route guides"
    }
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
           && [llength [$net getGuides]] == 0 } {
        incr unguided
      }
    }
    puts "nets without guides: $unguided"
    if { $column eq "global_route_platform" } {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    } else {
      source $::env(RC_FILE)
    }
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(RC_SPEF)
  }
  default {
    error "FAIL unknown column $column"
  }
}

puts [format "column %s: WNS %.3f ns, TNS %.3f ns" $column [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $out
