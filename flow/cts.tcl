source $::env(FLOW_DIR)/lib.tcl

# SRAM clock pins off the register tree
# The tree builder would balance the SRAMs with the flip-flops. Their
# pins are taken off the clock net here, and the clock tree step hangs
# them on an early branch of their own once the register tree stands.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [flow_block_insts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^[AB]_CLK$} $pin] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      flow_fail "[$inst getName]/$pin is not connected"
    }
    if { [llength [$net getBTerms]] != 1 } {
      flow_fail "[$inst getName]/$pin is on [$net getName], which is not a clock port's net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# a buffer at every signal port
# The scan stitch joins each chain's ends to its ports after the flow has
# buffered the ports, so a scan port can meet a flip-flop directly. Such a
# port gets a buffer of its own here, beside the pin. Outputs held by a tie
# cell never switch and keep it.
set db [ord::get_db]
set port_master [$db findMaster sg13g2_buf_4]
lassign [flow_core_box] core_lx core_ly core_ux core_uy
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && [$master getType] ne "CORE_ANTENNACELL" } {
      lappend loads $iterm
    }
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set load_master [expr { [llength $loads] == 1 ? [[[[lindex $loads 0] getInst] getMaster] getName] : "" }]
    if { [regexp {^sg13g2_buf_} $load_master] } {
      continue
    }
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    set driver_master [expr { $driver ne "" ? [[[$driver getInst] getMaster] getName] : "" }]
    if { [llength $loads] == 0 && [regexp {^sg13g2_(buf|tie)} $driver_master] } {
      continue
    }
  } else {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, $core_lx), $core_ux - [flow_dbu 5]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, $core_ly), $core_uy - [flow_dbu 5]) }]
  set name port_buffer_$port_buffers
  set inst [odb::dbInst_create $block $port_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  }
  puts "port [$bterm getName]: buffer $name"
  incr port_buffers
}
puts "ports given a buffer: $port_buffers"
global_connect
