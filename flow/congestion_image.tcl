# global-route congestion map, for openroad -gui -exit under
# QT_QPA_PLATFORM=offscreen in the flow's environment: IMAGE_ODB (a
# global-routed database), IMAGE_PNG, IMAGE_WIDTH in pixels, and
# IMAGE_REPORT for the router's congestion table
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [expr { [$die xMax] / 1000.0 }] [expr { [$die yMax] / 1000.0 }]]

# global route
# The database keeps the grid but not the router's usage, so the map needs
# a new global route with the flow's layer adjustments. Overflow is allowed
# here because a congested design is when the map is wanted.
source $::env(FLOW_DIR)/layers.tcl
flow_routing_layers
tee -variable route_log {
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# overflow by layer
set lines [split $route_log "\n"]
set first [lsearch -regexp $lines {GRT-0096}]
set last [lsearch -start [expr { max($first, 0) }] -regexp $lines {^Total\s}]
if { $first < 0 || $last < 0 } {
  error "no final congestion report in the global route's output"
}
set table [join [lrange $lines $first $last] "\n"]
if { ![regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} [lindex $lines $last] -> \
  max_horizontal max_vertical overflow] } {
  error "unreadable total line in the congestion report: [lindex $lines $last]"
}
set report [open $::env(IMAGE_REPORT) w]
puts $report "# written by flow/congestion_image.tcl from [file tail $::env(IMAGE_ODB)]"
puts $report $table
puts $report "total overflow: $overflow"
close $report
puts "total overflow: $overflow (max horizontal $max_horizontal, max vertical $max_vertical)"

# heat map with the macros outlined and named
# The router counts a macro's obstructions as used tracks, so the cells
# over a macro read close to full. The highlight covers them.
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  add_label -position [list $x $y] -color black -size 20 [lindex [split [$inst getName] ./] end-1]
  gui::highlight_inst [$inst getName] 1
}

# Without a rebuild here the first render finds the map empty and warns
# (GUI-0066), although the saved picture has the data.
gui::set_heatmap Routing rebuild
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
