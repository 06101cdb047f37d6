source $::env(FLOW_DIR)/lib.tcl

# timing repair at placement
# The long paths are cut in the RTL. What is left at placement is weak
# drivers on long wires, which sizing and buffering mend here, so that the
# placed timing is judged before the clock tree.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Legalization can push a cell that global placement left in a back gap
# across the macro below it, and pushed moved cells back under the macro
# where their new places were crowded. The FFT stages are held to one side
# again, and while that is done only the moved cells may move, and not back
# into the band beside the macro that they left.
set block [ord::get_db_block]
for { set round 1 } { 1 } { incr round } {
  set moved [flow_fft_stage_sides]
  puts "FFT stage cells moved past a macro's end after legalization, round $round: [llength $moved]"
  if { [llength $moved] == 0 } {
    break
  }
  if { $round == 5 } {
    flow_fail "[llength $moved] FFT stage cells still on both sides of a macro after four rounds"
  }
  set free [dict create]
  foreach inst $moved {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set keepouts {}
  foreach box $::fft_stage_keepouts {
    lappend keepouts [odb::dbBlockage_create $block {*}$box]
  }
  detailed_placement
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# buffers from repair and legalization need their supplies
global_connect
flow_check_supply_pins
flow_check_macros
flow_check_endpoints "detailed placement"

set stream [open $::env(RESULTS_DIR)/2_clock_gates.txt r]
set planned [string trim [read $stream]]
close $stream
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    incr gates
  }
}
if { $gates != $planned } {
  flow_fail "$gates clock gates left of $planned"
}
puts "clock gates: all $gates in place"
