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
# across the macro below it, so the FFT stages are held to one side again.
set moved [flow_fft_stage_sides]
puts "FFT stage cells moved past a macro's end after legalization: $moved"
if { $moved > 0 } {
  detailed_placement
  set moved [flow_fft_stage_sides]
  puts "FFT stage cells moved past a macro's end after the second legalization: $moved"
  if { $moved > 0 } {
    detailed_placement
  }
  estimate_parasitics -placement
}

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
