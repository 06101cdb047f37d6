source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/macro_plan.tcl

set block [ord::get_db_block]
lassign [flow_core_box] core_lx core_ly core_ux core_uy

# columns, north to south
set placed {}
foreach column {west east} {
  set upper ""
  foreach entry [dict get $macro_plan $column] {
    lassign $entry wrapper size orient channel
    set inst [flow_find_macro $wrapper $size]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]

    if { $upper eq "" } {
      set top [macro_band_bottom]
    } else {
      lassign $upper upper_inst upper_orient upper_y
      set gap [macro_gap $upper_orient $orient $channel]
      set top [expr { $upper_y - [flow_dbu $gap] }]
    }
    set y [expr { $top - $height }]

    set residue [macro_track_residue $master]
    if { $column eq "west" } {
      set x [macro_snap_up $core_lx $residue]
    } else {
      set x [macro_snap_down [expr { $core_ux - $width }] $residue]
    }
    set y [expr { ($y / 5) * 5 }]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend placed $inst
    set upper [list $inst $orient $y]
  }
}

# window in the north band, west of the FFT delay 0 so that the band above
# delay 0 stays free for FFT stage 0
lassign [dict get $macro_plan north] entry
lassign $entry wrapper size orient
set inst [flow_find_macro $wrapper $size]
set neighbour [flow_find_macro u_delay0 2P_512x32]
set width [[$inst getMaster] getWidth]
set x [expr { [[$neighbour getBBox] xMin] - [flow_dbu $macro_back] - $width }]
set x [macro_snap_down $x [macro_track_residue [$inst getMaster]]]
set y [expr { [macro_band_bottom] + [flow_dbu $macro_window_lift] }]
$inst setOrient $orient
$inst setLocation $x $y
$inst setPlacementStatus LOCKED
lappend placed $inst

foreach inst [flow_block_insts] {
  if { [lsearch -exact $placed $inst] < 0 } {
    flow_fail "macro [$inst getName] ([[$inst getMaster] getName]) is not in the macro table"
  }
}

flow_check_macros
macro_report_plan

# channels at a density of at most 60%, backs blocked
macro_blockages
