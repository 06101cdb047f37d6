# the block by its timing view and abstract alone, inside a wrapper that
# takes each port out to a port of its own, with the constraints resolved to
# numbers at this corner: each port's slacks, in the form of timing.tcl
source [file dirname [info script]]/lib.tcl
handoff_require {HANDOFF_CORNER HANDOFF_TECH_LEF HANDOFF_LEF HANDOFF_VIEW HANDOFF_WRAPPER HANDOFF_SDC HANDOFF_TIMING}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
handoff_read_corner $::env(HANDOFF_CORNER)
read_liberty $::env(HANDOFF_VIEW)
read_verilog $::env(HANDOFF_WRAPPER)
link_design drogue_spm_view
read_sdc $::env(HANDOFF_SDC)

set out [open $::env(HANDOFF_TIMING) w]
puts $out "corner\t$::env(HANDOFF_CORNER)"
puts $out "view\t$::env(HANDOFF_VIEW)"
handoff_port_slacks $out
close $out
