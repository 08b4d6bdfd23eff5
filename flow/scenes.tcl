# Corner libraries of the timing scenes

# Read the cells, pads and SRAM at the slow and fast corners, and return each corner's list of libraries
proc read_corner_libraries {} {
    global platform sram_master
    set scene_libraries {}
    foreach {corner cells pads sram} {
        slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
        fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
    } {
        set libraries [list $platform/lib/$cells.lib $platform/lib/$pads.lib $platform/lib/${sram_master}_$sram.lib]
        foreach library $libraries {
            read_liberty $library
        }
        dict set scene_libraries $corner $libraries
    }
    return $scene_libraries
}
