gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(RFC_PICTURE_RESOLUTION) $::env(RFC_PICTURE)
