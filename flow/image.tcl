source flow/settings.tcl
set build $::env(BUILD)
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

# Instances by kind, supply wiring off so the cells and channels stay readable.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $build/reports/$stage.png
exit
