source $::env(FLOW_DIR)/lib.tcl

source $::env(FLOW_DIR)/layers.tcl

# A diode beside a pin, on the pin's net, for the detailed placer to
# legalize.
proc flow_add_diode { master iterm index } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master macro_diode_$index]
  set owner [$iterm getInst]
  set box [$owner getBBox]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set x [$box xMin]
    set y [$box yMin]
  }
  # outside an SRAM, on the side of its pin
  if { [[$owner getMaster] isBlock] } {
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - [flow_dbu 4] }]
    } else {
      set y [expr { [$box yMax] + [flow_dbu 1] }]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}

# This file serves both global route hooks. Before global routing there
# are no routes in the block, and only the layer settings and the macro
# diodes apply.
if { ![grt::have_routes] } {
  flow_routing_layers

  # diodes at the SRAMs' edges
  # The SRAMs' abstracts carry no antenna values, so check_antennas sees
  # neither the gate area behind an SRAM input nor the metal that an SRAM
  # output's net gathers before it reaches a gate. Each SRAM input gets a
  # diode beside its pin, and each gate on a net that an SRAM drives one
  # beside that gate; nets held by a tie cell are left out, since they
  # carry no signal to protect and a tie cell's output is a diffusion.
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set inputs 0
  set sinks 0
  foreach inst [flow_block_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set driver [flow_net_driver $net]
      if { $driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        flow_add_diode $diode $iterm $index
        incr index
        incr inputs
      } elseif { [$iterm isOutputSignal] } {
        foreach sink [$net getITerms] {
          if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
            flow_add_diode $diode $sink $index
            incr index
            incr sinks
          }
        }
      }
    }
  }
  puts "macro diodes: $inputs beside SRAM inputs, $sinks beside gates that SRAMs drive"
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  global_connect
  flow_check_supply_pins
  return
}

# antenna repair
# The margin leaves room for the detailed router's longer wires, so that
# the routed nets still meet the ratio that the diodes were sized for.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
flow_check_supply_pins
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "corner %s after global route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    $corner [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
