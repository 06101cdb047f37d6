# the block by its timing view and abstract alone, inside a wrapper that
# takes each port out to a port of its own, with the constraints resolved to
# numbers at this corner: each port's slacks, in the form of timing.tcl, the
# number of pins over their max_capacitance, and each arc's slacks, from an
# input to the checks of one clock or from the launch of one clock to an
# output, named by the clock's port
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
puts $out "max_capacitance_violations\t[sta::max_capacitance_violation_count]"

# arcs, one clock at a time
foreach port [handoff_data_ports] {
  set input [expr { [get_property $port direction] eq "input" }]
  foreach clock [all_clocks] {
    set related [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      set slacks {}
      foreach side {max min} {
        if { $input } {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        }
        set worst -
        foreach end $ends {
          set slack [get_property $end slack]
          if { $worst eq "-" || $slack < $worst } {
            set worst $slack
          }
        }
        lappend slacks [expr { $worst eq "-" ? "-" : [format %.6f $worst] }]
      }
      if { $slacks ne {- -} } {
        puts $out [join [list arc [get_full_name $port] $related $edge {*}$slacks] "\t"]
      }
    }
  }
}
close $out
