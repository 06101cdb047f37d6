# timing view of one corner (HANDOFF_CORNER) and, with the slow one, the
# abstract
# Each corner is written in a session of its own, because with several
# corners loaded a view takes the slow corner's clock-to-output and hides
# hold at the chip level. The inputs are given a zero transition in place of
# the SDC's driving cell, which would otherwise be counted into every arc.
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libs {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_libs {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_libs $corner].lib
foreach lib [glob $kit/sg13g2_sram/lib/*_[dict get $sram_libs $corner].lib] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_input_transition 0.0 [all_inputs]
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name drogue_spm_$corner -cell_name drogue_spm \
  $::env(HANDOFF_DIR)/drogue_spm_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/drogue_spm.lef
}
