# one mode at one corner on the routed layout: worst slacks, each port's
# slacks, each input's slew, the reference pins' clock arrivals, and the
# constraints as read
source [file dirname [info script]]/lib.tcl
handoff_require {HANDOFF_CORNER HANDOFF_MODE HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_TIMING HANDOFF_SDC_OUT}

handoff_read_corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(HANDOFF_SDC)]
set sdc_misses [regexp -all -line {STA-(0363|0366|0367|0368|0369|0471)|not found|no valid objects} $sdc_messages]

# the timer's modes as sign-off sets them, which are also its defaults
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

tee -variable annotation -quiet { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "no annotation count in: $annotation"
}
puts [join [lrange [split $annotation "\n"] 0 24] "\n"]

set out [open $::env(HANDOFF_TIMING) w]
puts $out "corner\t$::env(HANDOFF_CORNER)"
puts $out "mode\t$::env(HANDOFF_MODE)"
puts $out "sdc\t$::env(HANDOFF_SDC)"
puts $out "sdc_misses\t$sdc_misses"
puts $out "unannotated\t$unannotated"
puts $out "worst_setup\t[format %.6f [worst_slack -max]]"
puts $out "worst_hold\t[format %.6f [worst_slack -min]]"
puts $out "tns_setup\t[format %.6f [total_negative_slack -max]]"
puts $out "tns_hold\t[format %.6f [total_negative_slack -min]]"

handoff_port_slacks $out
foreach port [all_inputs] {
  puts $out [join [list slew [get_full_name $port] [format %.6f [get_property $port slew_max_rise]] \
    [format %.6f [get_property $port slew_max_fall]]] "\t"]
}

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_OUT)
set stream [open $::env(HANDOFF_SDC_OUT)]
set text [read $stream]
close $stream
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin_name
  set pin [get_pins $pin_name]
  puts $out "reference\t$pin_name\t[format %.6f [get_property $pin arrival_max_rise]]\t[format %.6f [get_property $pin arrival_min_rise]]"
}
close $out

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
