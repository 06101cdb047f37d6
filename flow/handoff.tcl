# timing model of one corner (HANDOFF_CORNER) and, with the slow one, the
# abstract
# Each corner is written in a session of its own, because with several
# corners loaded a view takes the slow corner's clock-to-output and hides
# hold at the chip level. The parasitics are sign-off's extraction, and the
# constraints the functional SDC as sign-off reads it with each driving cell
# replaced by the slew it gives at its input (HANDOFF_VIEW_SDC), because
# write_timing_model counts the clock port's driver into every arc, and the
# chip level adds its own driver again.
# write_timing_model moves the SDC's derates aside while it times, so the
# model it writes (HANDOFF_MODEL) carries none. handoff.py derates it from
# flat timing of the layout.
source [file dirname [info script]]/../scripts/handoff/lib.tcl
handoff_require {HANDOFF_CORNER HANDOFF_ODB HANDOFF_SPEF HANDOFF_VIEW_SDC HANDOFF_MODEL HANDOFF_DIR}
set corner $::env(HANDOFF_CORNER)

handoff_read_corner $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_VIEW_SDC)

write_timing_model -library_name drogue_spm_$corner -cell_name drogue_spm $::env(HANDOFF_MODEL)

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/drogue_spm.lef
}
