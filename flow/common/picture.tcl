# LAYOUT PICTURE
# PICTURE_DB names the database, PICTURE_OUT the image and PICTURE_RESOLUTION its um per pixel;
# run under QT_QPA_PLATFORM=offscreen.
read_db $::env(PICTURE_DB)
gui::show "" false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
