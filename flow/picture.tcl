# Layout picture

source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/${sram_master}.lef
read_def $::env(PICTURE_DEF)

# Draw the cells, the SRAMs and the pad ring, without the supply grid and tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
# Give the area and scale by hand, since a window that was never shown has no size
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $::env(PICTURE_PIXELS)}] $::env(PICTURE_FILE)
