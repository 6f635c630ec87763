# Picture view

# Show cells and pins without supply nets or routing
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false

# Draw about 300 pixels a side of the die's height
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 300.0}] $::env(KPM_IMAGE)
