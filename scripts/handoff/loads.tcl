# flat timing in func at one corner with every output at each load of
# HANDOFF_LOADS (pairs of name and load in pF): each port's slacks, in the
# form of timing.tcl, to HANDOFF_TIMING_STEM_name.tsv
source [file dirname [info script]]/lib.tcl
handoff_require {HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_OUTPUT_SPEF HANDOFF_SDC HANDOFF_LOADS HANDOFF_TIMING_STEM}

handoff_read_corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if { [llength $::env(HANDOFF_LOADS)] == 0 || [llength $::env(HANDOFF_LOADS)] % 2 } {
  error "HANDOFF_LOADS is not a list of names and loads: $::env(HANDOFF_LOADS)"
}

# The timer keeps each net's reduced model once it has timed it, and
# set_load does not reach that model. The outputs' nets are therefore read
# again after each load from a SPEF that holds them alone, which takes a few
# seconds where the whole extraction takes 20.
foreach {name load} $::env(HANDOFF_LOADS) {
  set_load $load [all_outputs]
  read_spef $::env(HANDOFF_OUTPUT_SPEF)
  set out [open $::env(HANDOFF_TIMING_STEM)_$name.tsv w]
  puts $out "corner\t$::env(HANDOFF_CORNER)"
  puts $out "load\t$load"
  handoff_port_slacks $out
  close $out
}
