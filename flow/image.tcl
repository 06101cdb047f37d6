# picture of a database, for openroad -exit -gui under
# QT_QPA_PLATFORM=offscreen: IMAGE_ODB, IMAGE_PNG, and IMAGE_WIDTH in pixels
# or IMAGE_RESOLUTION in um a pixel (1.2 if neither is set); IMAGE_VIEW=routed
# keeps the supply grid, IMAGE_VIEW=density shows the placement density. Without -exit an error leaves the offscreen GUI
# waiting for input instead of failing.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [expr { [$die xMax] / 1000.0 }] [expr { [$die yMax] / 1000.0 }]]

# macro names
# The SRAM instance is named u_macro in every wrapper, so each label takes
# the wrapper's name instead (u_stats, u_hist0, ...).
gui::set_display_controls "Misc/Instances/Names" visible false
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

set view [expr { [info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "placed" }]
if { $view eq "routed" } {
  # supply grid over dimmed signal routing
  # Fill cells and Metal1 rails would cover the rows, and full-strength
  # signal layers hide the macros at a few um a pixel.
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Layers/Metal1" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" color "#9090903c"
  }
  gui::set_display_controls "Layers/TopMetal1" color "#3c8ce68c"
  gui::set_display_controls "Layers/TopMetal2" color "#e650508c"
} elseif { $view eq "density" } {
  # placement density heat map, with the rows and nets out of the way
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

if { [info exists ::env(IMAGE_WIDTH)] } {
  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
} else {
  set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.2 }]
  save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
}
exit
