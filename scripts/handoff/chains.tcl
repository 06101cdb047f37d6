# scan chain order traced in the routed database, from each scan_out back
# through its buffers and flops to scan_in, with each flop's clock domain
source [file dirname [info script]]/lib.tcl
source [file dirname [info script]]/../../flow/lib.tcl
handoff_require {HANDOFF_ODB HANDOFF_CHAINS}

set chain_count 8

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# the flop or input port behind a net, through buffers and delay cells
proc chain_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [flow_net_driver $net]
    if { $driver eq "" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [list port [$bterm getName]]
        }
      }
      error "net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if { [$master findMTerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q" } {
      return [list flop $cell]
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
      error "scan path through [$cell getName] ([$master getName])"
    }
    set net [[$cell findITerm A] getNet]
    if { $net eq "NULL" } {
      error "[$cell getName] has no input net"
    }
  }
  error "scan path from [$net getName] longer than 64 buffers"
}

set flop_limit [llength [$block getInsts]]
set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_out eq "NULL" } {
    error "port scan_out\[$index\] not found"
  }
  set flops {}
  set net [$scan_out getNet]
  while { 1 } {
    lassign [chain_source $net] kind found
    if { $kind eq "port" } {
      if { $found ne "scan_in\[$index\]" } {
        error "chain $index starts at $found"
      }
      break
    }
    set flops [linsert $flops 0 $found]
    if { [llength $flops] > $flop_limit } {
      error "chain $index does not end"
    }
    set net [[$found findITerm SCD] getNet]
  }
  lappend chains $flops
}

set stream [open $::env(HANDOFF_CHAINS) w]
puts $stream "# scan chains of drogue_spm, written by scripts/handoff/chains.tcl from $::env(HANDOFF_ODB)"
puts $stream "# flops in shift order: the first takes scan_in, the last drives scan_out"
set index 0
set total 0
foreach flops $chains {
  puts $stream "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $flops]"
  foreach inst $flops {
    lassign [flow_clock_root $inst] root inverted
    if { $root ni {clk ring_clk} || $inverted } {
      error "[$inst getName] is clocked from '$root' (inverted $inverted)"
    }
    puts $stream "  [$inst getName] $root"
  }
  puts "chain $index: [llength $flops] flops"
  incr total [llength $flops]
  incr index
}
close $stream
puts "chains: $total flops in $chain_count chains"
