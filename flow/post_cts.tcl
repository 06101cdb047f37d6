source $::env(FLOW_DIR)/lib.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set lead $::env(MACRO_CLOCK_LEAD)

# Arrivals are the latest over the loaded corners, which is the slow one.
proc register_arrivals { clock } {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  if { [llength $times] == 0 } {
    flow_fail "clock $clock reaches no flip-flop"
  }
  return $times
}

proc register_mean_arrival { clock } {
  set times [register_arrivals $clock]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc macro_arrivals { } {
  set times {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst pin
    lappend times [get_property [get_pins $inst/$pin] arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc place_near { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# sinks on the tree's inner nets
# The tree builder hangs a few flip-flops straight on an inner net of the
# tree, whose long wire gives them a slow edge (up to 0.39 ns at the typical
# corner, against 0.15). Each gets a buffer of the leaves' own kind beside
# it, which also puts it at the leaves' depth.
proc drives_clock_sinks { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      return 1
    }
  }
  return 0
}

set sink_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set leaf_master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_buf_} $master] } {
      if { [drives_clock_sinks $inst] } {
        set leaf_master $master
      }
    } elseif { ![regexp {^sg13g2_inv_} $master] } {
      lappend sinks $iterm
    }
  }
  if { $leaf_master eq "" || [llength $sinks] == 0 } {
    continue
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set name tree_sink_buffer_$sink_buffers
    set buffer [insert_buffer -buffer_cell $leaf_master \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_name $name -net_name ${name}_net -location [list [flow_um $x] [flow_um $y]]]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
    incr sink_buffers
  }
}
puts "clock tree: $sink_buffers sinks on inner nets given a buffer of their own"

# early branch for the SRAM clock pins
if { ![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] == 0 } {
  flow_fail "no SRAM clock pins were taken off the tree before clock tree synthesis"
}
set sources [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 2 }]]
if { [llength $sources] != 1 } {
  flow_fail "SRAM clock pins come from several nets: $sources"
}
set port_net [$block findNet [lindex $sources 0]]
set port [lindex [$port_net getBTerms] 0]
set clock [$port getName]
lassign [flow_core_box] core_lx core_ly core_ux core_uy
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set port_y [expr { $core_uy - [flow_dbu 20] }]

# the tree's own inputs on the port net, before the branch joins it
set tree_roots {}
foreach iterm [$port_net getITerms] {
  lappend tree_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The branch is built here by hand, because clock_tree_synthesis runs only
# once in a session (a second call stops with CTS-0065). Each SRAM gets
# the same number of stages, spread evenly along its route, so that near
# and far macros arrive close together.
proc add_stage { name master input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  place_near $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# stages along an L from one point to another, the last one at the end;
# order xy runs the horizontal leg first
proc add_route { prefix master input from to count order } {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr { abs($x1 - $x0) }]
  set dy [expr { abs($y1 - $y0) }]
  set sx [expr { $x1 >= $x0 ? 1 : -1 }]
  set sy [expr { $y1 >= $y0 ? 1 : -1 }]
  set net $input
  for { set i 1 } { $i <= $count } { incr i } {
    set d [expr { ($dx + $dy) * $i / $count }]
    if { $order eq "xy" } {
      if { $d <= $dx } {
        set x [expr { $x0 + $sx * $d }]
        set y $y0
      } else {
        set x $x1
        set y [expr { $y0 + $sy * ($d - $dx) }]
      }
    } else {
      if { $d <= $dy } {
        set x $x0
        set y [expr { $y0 + $sy * $d }]
      } else {
        set x [expr { $x0 + $sx * ($d - $dy) }]
        set y $y1
      }
    }
    set net [add_stage ${prefix}_$i $master $net $x $y]
  }
  return $net
}

proc stages_for { length segment } {
  return [expr { max(1, int(ceil(double($length) / $segment))) }]
}

set segment [flow_dbu 300]
set outside [flow_dbu 10]
set trunk_cell [$db findMaster sg13g2_buf_16]
set stage_cell [$db findMaster sg13g2_buf_8]

# a leaf point beside each SRAM's clock pins, in the channel they face
set die_mid [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]
set leaves {}
foreach name [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach entry $::macro_clock_pins {
    lassign $entry entry_name pin
    if { $entry_name ne $name } {
      continue
    }
    set pin_box [[$inst findITerm $pin] getBBox]
    lappend xs [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend ys [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  }
  set x [expr { ([tcl::mathop::+ {*}$xs]) / [llength $xs] }]
  set y [expr { ([tcl::mathop::+ {*}$ys]) / [llength $ys] }]
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr { [$box yMin] - $outside }]
  } else {
    set y [expr { [$box yMax] + $outside }]
  }
  set side [expr { ([$box xMin] + [$box xMax]) / 2 < $die_mid ? "west" : "east" }]
  dict lappend leaves $side [list $name $x $y [$box xMin] [$box xMax]]
}

# root at the clock port, one head a side on a spine beside the column
set root [odb::dbInst_create $block $trunk_cell ${clock}_macro_root]
place_near $root $port_x $port_y
set root_net [odb::dbNet_create $block ${clock}_macro_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net

set heads {}
set leaf_stages 1
dict for {side entries} $leaves {
  if { [llength $entries] > 7 } {
    flow_fail "[llength $entries] SRAMs on the $side side, more than one head can drive"
  }
  set edges [lsort -integer [lmap entry $entries { lindex $entry [expr { $side eq "west" ? 4 : 3 }] }]]
  set edge [lindex $edges [expr { [llength $edges] / 2 }]]
  set spine [expr { $side eq "west" ? $edge + [flow_dbu 15] : $edge - [flow_dbu 15] }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set head_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  dict set heads $side [list $spine $head_y]
  foreach entry $entries {
    lassign $entry name x y
    set length [expr { abs($y - $head_y) + abs($x - $spine) }]
    set leaf_stages [expr { max($leaf_stages, [stages_for $length $segment]) }]
  }
}

set head_stages 1
dict for {side point} $heads {
  lassign $point x y
  set length [expr { abs($x - $port_x) + abs($y - $port_y) }]
  set head_stages [expr { max($head_stages, [stages_for $length $segment]) }]
}

dict for {side point} $heads {
  set head_net [add_route ${clock}_macro_${side} $trunk_cell $root_net \
    [list $port_x $port_y] $point $head_stages xy]
  set index 0
  foreach entry [dict get $leaves $side] {
    lassign $entry name x y
    set leaf_net [add_route ${clock}_macro_${side}_$index $stage_cell $head_net \
      $point [list $x $y] $leaf_stages yx]
    foreach pin_entry $::macro_clock_pins {
      lassign $pin_entry pin_name pin
      if { $pin_name eq $name } {
        [[$block findInst $name] findITerm $pin] connect $leaf_net
      }
    }
    incr index
  }
}
puts "SRAM clock branch: $head_stages stages to each head, $leaf_stages from a head to each SRAM"
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sinks far from their driver
# The ring_clk tree has no leaf level: its flip-flops hang on the buffers of
# its branch points, and on run B8 groups of them at the west edge were
# driven from buffers 810 to 925 um away (ring_out_data, the ring's reset
# and core-state synchronizers). Those wires gave 0.28 to 0.34 ns of slew at
# slow on the placement estimate, and 205 ps at typical in the routed layout
# against sign-off's 150. A larger driver cannot mend a wire of that length:
# on B8's tree the sizing below left the same nets at 0.28 to 0.34 ns. So on
# each clock net whose flip-flop or clock-gate pins see more than 150 ps at
# slow, the sinks more than 150 um from the driver are grouped (within
# 100 um of a group's centre) and each group is fed by a chain of buffers
# along an L from the driver, one every 450 um at most, the last one a leaf
# buffer at the group's centre. On B8's tree this took five groups (15
# ring_clk flip-flops, 12 buffers) and left no clock pin over 150 ps at slow;
# those flip-flops then arrive up to 0.37 ns later, inside the ring_clk
# port skew bound.
# Release 1.2 (run R3) chained flip-flops and gates only, and its routed
# layout read up to 0.39 ns at slow at tree buffers' inputs: inner nets of
# 500 to 1000 um from a level-8 buffer to its leaf buffers, and the clk and
# ring_clk port nets, 980 and 750 um from the port to the tree's root. Every
# load but an SRAM pin is grouped now, a port net counts from its pin, and
# a group with a buffer among its loads ends in an sg13g2_buf_8. The SRAM
# branch keeps its own stages.
proc clock_pin_slew { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

set far_limit [flow_dbu 150]
set group_limit [flow_dbu 100]
set chain_segment [flow_dbu 450]
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets $net
  }
}
set far_buffers 0
set far_groups 0
foreach net $clock_nets {
  set driver [flow_net_driver $net]
  if { $driver ne "" } {
    lassign [$driver getAvgXY] found dx dy
    if { [string match clk_macro* [[$driver getInst] getName]] } {
      continue
    }
  } elseif { [llength [$net getBTerms]] == 1 } {
    set port_box [[lindex [$net getBTerms] 0] getBBox]
    set dx [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
    set dy [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
  } else {
    continue
  }
  set groups {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set worst [expr { max($worst, [clock_pin_slew $iterm]) }]
    }
  }
  if { $worst <= 0.150 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $dx) + abs($y - $dy) <= $far_limit } {
      continue
    }
    set placed 0
    for { set g 0 } { $g < [llength $groups] } { incr g } {
      lassign [lindex $groups $g] sum_x sum_y pins
      set n [llength $pins]
      if { abs($x - $sum_x / $n) + abs($y - $sum_y / $n) <= $group_limit } {
        lappend pins $iterm
        lset groups $g [list [expr { $sum_x + $x }] [expr { $sum_y + $y }] $pins]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group sum_x sum_y pins
    set n [llength $pins]
    set last sg13g2_buf_4
    foreach iterm $pins {
      if { [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
        set last sg13g2_buf_8
      }
    }
    set cx [expr { $sum_x / $n }]
    set cy [expr { $sum_y / $n }]
    set lx [expr { abs($cx - $dx) }]
    set ly [expr { abs($cy - $dy) }]
    set chain [expr { max(1, int(ceil(double($lx + $ly) / $chain_segment))) }]
    set loads [lmap iterm $pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    # from the group back towards the driver, each stage driving the last
    for { set i $chain } { $i >= 1 } { incr i -1 } {
      set d [expr { ($lx + $ly) * $i / $chain }]
      if { $d <= $lx } {
        set x [expr { $cx >= $dx ? $dx + $d : $dx - $d }]
        set y $dy
      } else {
        set x $cx
        set y [expr { $cy >= $dy ? $dy + ($d - $lx) : $dy - ($d - $lx) }]
      }
      set master [expr { $i == $chain ? $last : "sg13g2_buf_8" }]
      set name tree_far_buffer_$far_buffers
      set buffer [insert_buffer -buffer_cell $master -net [$net getName] -load_pins $loads \
        -buffer_name $name -net_name ${name}_net -location [list [flow_um $x] [flow_um $y]]]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      set loads [get_pins [$inst getName]/A]
      incr far_buffers
    }
    puts [format "clock tree: %d sinks of %s %.0f um from its driver fed by %d buffers" \
      $n [$net getName] [flow_um [expr { $lx + $ly }]] $chain]
    incr far_groups
  }
}
puts "clock tree: $far_groups groups of sinks far from their driver given $far_buffers buffers"
global_connect
estimate_parasitics -placement

# clock buffers by load
# The tree builder takes each level's buffer whatever the net it drives, and
# on run B8 some inner sg13g2_buf_8 nets ran long enough to give their pins
# up to 0.39 ns at slow on the placement estimate. Each tree buffer whose
# pins see more than 150 ps at slow there takes the next larger size, up to
# sg13g2_buf_16. Where the wire rather than the driver sets the slew (on
# B8's tree, inner nets of 500 to 820 um that feed leaf buffers), the size
# helps little; sign-off's slew limit is on the clock pins, which the chains
# above serve.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  set changes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [flow_net_driver $net]
    if { $driver eq "" } {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if { $index < 0 || $index == [llength $sizes] - 1 } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
    }
    if { $worst > 0.150 } {
      lappend changes [list [$inst getName] [lindex $sizes [expr { $index + 1 }]]]
    }
  }
  foreach change $changes {
    replace_cell {*}$change
  }
  incr resized [llength $changes]
  if { [llength $changes] == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "clock tree: $resized buffers given a larger size for the slew at their pins"
detailed_placement
global_connect
estimate_parasitics -placement

# branch offset
# The SRAMs take their clock MACRO_CLOCK_LEAD ahead of the flip-flops,
# which clears their input hold against a flip-flop launch. Where the
# register tree is too short for that, delay stages go in ahead of its
# root, and where the branch is too early, ahead of the branch. The band
# is lopsided because a short lead eats the SRAM input hold, while a long
# one only takes from the write side, which has several ns to spare.
set stages 0
set branch_stages 0
set register_loads $tree_roots
set branch_loads [list ${clock}_macro_root/A]
for { set step 0 } { $step < 24 } { incr step } {
  set registers [register_mean_arrival $clock]
  lassign [macro_arrivals] early late
  set offset [expr { $registers - ($early + $late) / 2 }]
  puts [format "clock %s: flip-flop mean %.3f ns, SRAM pins %.3f to %.3f ns, lead %.3f ns" \
    $clock $registers $early $late $offset]
  if { $offset < $lead - 0.05 } {
    set name ${clock}_tree_delay_$stages
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$port_net getName] \
      -load_pins [get_pins $register_loads] -buffer_name $name \
      -net_name ${name}_net -location [list [flow_um $port_x] [flow_um $port_y]]]
    set register_loads [list [get_full_name $buffer]/A]
    incr stages
  } elseif { $offset > $lead + 0.15 } {
    set name ${clock}_macro_delay_$branch_stages
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$port_net getName] \
      -load_pins [get_pins $branch_loads] -buffer_name $name \
      -net_name ${name}_net -location [list [flow_um $port_x] [flow_um $port_y]]]
    set branch_loads [list [get_full_name $buffer]/A]
    incr branch_stages
  } else {
    break
  }
  global_connect
  estimate_parasitics -placement
}
puts "clock $clock: $stages delay stages ahead of the register tree, $branch_stages ahead of the SRAM branch"
if { $offset < $lead - 0.05 || $offset > $lead + 0.15 } {
  flow_fail [format "SRAM clock lead %.3f ns, wanted %.2f ns" $offset $lead]
}
detailed_placement
global_connect

# buffers at the SRAM pins
# An SRAM output may load 64 fF and an SRAM input takes 0.6 ns of slew at
# most. Routed wires longer than placement's estimate broke both on run B1
# after the ECO repair, on SRAM nets that reach more than 60 um. Each such
# output gets a buffer beside its pin that drives the net's loads, and each
# such input a buffer beside its pin on a net of its own. Nets held by a
# tie cell are left as they are.
proc sram_pin_far { iterm } {
  lassign [$iterm getAvgXY] found px py
  set far 0
  foreach other [[$iterm getNet] getITerms] {
    if { $other eq $iterm } {
      continue
    }
    lassign [[$other getInst] getLocation] x y
    set far [expr { max($far, abs($x - $px) + abs($y - $py)) }]
  }
  return $far
}

proc sram_pin_point { iterm } {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr { [$box yMin] - [flow_dbu 4] }]
  } else {
    set y [expr { [$box yMax] + [flow_dbu 1] }]
  }
  return [list $x $y]
}

set sram_buffer_cell [$db findMaster sg13g2_buf_4]
set sram_inputs 0
set sram_outputs 0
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
    if { [sram_pin_far $iterm] <= [flow_dbu 60] } {
      continue
    }
    lassign [sram_pin_point $iterm] x y
    set name sram_pin_buffer_[expr { $sram_inputs + $sram_outputs }]
    set buffer [odb::dbInst_create $block $sram_buffer_cell $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_net]
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { $load ne $iterm } {
          $load disconnect
          $load connect $pin_net
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $pin_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      incr sram_outputs
    } else {
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      incr sram_inputs
    }
  }
}
puts "SRAM pins on nets over 60 um given a buffer: $sram_inputs inputs, $sram_outputs outputs"
global_connect
detailed_placement
global_connect

# clock gate enables
# A gate stands about 1 ns ahead of its flip-flops in the tree, so its
# enable has the least setup time of any path in its cone. On the
# 2656 x 1908 um outline the consistency unit's pipeline gate sat 670 um
# from the sg13g2_nand3b_1 that drives its enable from ch_valid, which
# took 1.32 ns over the wire, and repair at global route left that gating
# check at -0.38 ns through 419 iterations. Each gate whose enable driver
# stands more than 150 um away gets an sg13g2_buf_8 beside the driver.
estimate_parasitics -placement
set enable_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set gate_pin [$inst findITerm GATE]
  set net [$gate_pin getNet]
  set driver [expr { $net eq "NULL" ? "" : [flow_net_driver $net] }]
  if { $driver eq "" } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$gate_pin getAvgXY] found gx gy
  if { abs($gx - $dx) + abs($gy - $dy) <= [flow_dbu 150] } {
    continue
  }
  set name gate_enable_buffer_$enable_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
    -load_pins [get_pins [$inst getName]/GATE] -buffer_name $name -net_name ${name}_net \
    -location [list [flow_um $dx] [flow_um $dy]]
  puts [format "clock gate %s: enable driven from %.0f um, buffered beside its driver" \
    [$inst getName] [flow_um [expr { abs($gx - $dx) + abs($gy - $dy) }]]]
  incr enable_buffers
}
puts "clock gates: $enable_buffers enables given a buffer"
detailed_placement
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# timing repair after the tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
flow_check_supply_pins
estimate_parasitics -placement

# tree and slack
set times [register_arrivals $clock]
set registers [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
set near 0
foreach time $times {
  if { abs($time - $registers) <= 0.3 } {
    incr near
  }
}
lassign [macro_arrivals] early late
puts [format "clock %s after repair: flip-flops %.3f to %.3f ns, mean %.3f ns, %d of %d within 0.3 ns of the mean" \
  $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $registers $near [llength $times]]
puts [format "clock %s after repair: SRAM pins %.3f to %.3f ns, lead %.3f ns" \
  $clock $early $late [expr { $registers - ($early + $late) / 2 }]]
report_clock_latency -clocks [get_clocks $clock]
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  puts [format "corner %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "hold buffers: $hold_buffers"
