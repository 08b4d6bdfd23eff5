# SRAM placement

source flow/settings.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb

# Find the SRAMs by their master
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 8} {
    error "expected 8 instances of $sram_master, found [llength $srams]"
}

# Take the module number from the store's generate index
proc module_of {name} {
    if {![regexp {g_store\\?\[(\d)\\?\]} $name -> index]} {
        error "SRAM $name has no store index in its name"
    }
    return $index
}

# Two columns: modules 0 to 3 west, 4 to 7 east
# Within a plate, modules 0 and 1 form the southern pair and 2 and 3 the northern one. The lower SRAM of a pair
# is flipped (MX), so that its pin edge faces the shared channel, as does the upper one's.
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set site_width 0.48
set west_x [expr {$core_left + ceil($sram_edge_gap / $site_width) * $site_width}]
set east_x [expr {$core_left + floor(($core_right - $sram_edge_gap - $sram_width - $core_left) / $site_width) * $site_width}]
set rows [sram_rows $core_bottom]

foreach name $srams {
    set module [module_of $name]
    set x [expr {$module < 4 ? $west_x : $east_x}]
    set slot [expr {$module % 4}]
    set y [lindex $rows $slot]
    set orientation [expr {$slot % 2 == 0 ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "placed module $module ($name) at $x $y $orientation"
}

# Keep cells out of a halo round each SRAM
# Rows are cut back by the halo, and a placement blockage over the same area holds it for later steps.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $sram_halo}]
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $sram_halo}]
    set x2 [expr {[ord::dbu_to_microns [$box xMax]] + $sram_halo}]
    set y2 [expr {[ord::dbu_to_microns [$box yMax]] + $sram_halo}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

write_db $::env(FLOW_DIR)/3_macros.odb
