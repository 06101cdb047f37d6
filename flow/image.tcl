# picture of a database, for openroad -gui under QT_QPA_PLATFORM=offscreen:
# IMAGE_ODB, IMAGE_PNG, and IMAGE_RESOLUTION in um a pixel (1.2 if unset)
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr { [$die xMax] / 1000.0 }] [expr { [$die yMax] / 1000.0 }]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.2 }]
save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
exit
