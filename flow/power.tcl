# Power grid

source flow/settings.tcl
read_db $::env(FLOW_DIR)/5_clock_gates.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 and TopMetal2 straps, fed by a ring from the supply pads
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER -connect_to_pads

# Add the ring with its two supplies 5 um apart. The kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider
# than 5 um over a run of more than 50 um, and the ring's sides are 10 um wide and run the length of the core.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 8.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 12.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 50.4 -offset 12.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins, joined to TopMetal1 above
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Stop on a supply that does not reach the pads
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_DIR)/6_power.odb
