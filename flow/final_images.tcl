# The base's final database by default; the masking revision's with IMAGES_DB and IMAGES_DIR.
set images_db [expr {[info exists ::env(IMAGES_DB)] ? $::env(IMAGES_DB) : "build/flow/final/mvr.odb"}]
set images_dir [expr {[info exists ::env(IMAGES_DIR)] ? $::env(IMAGES_DIR) : "build/flow/reports"}]
read_db $images_db

# Headless, the view has no size until it is given an area.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set area [list 0 0 $width $height]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# ROUTED LAYOUT
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1200 $images_dir/10_final_layout.png

# CLOCK NETS ALONE
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 1200 $images_dir/10_final_clock.png

# SOUTHEAST QUADRANT, CDF CHANNEL
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area [list [expr {$width / 2}] 0 $width [expr {$height / 2}]] -width 1200 \
    $images_dir/10_final_cdf.png
