# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 over the SRAMs
source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_floorplan.odb

# Supply nets, SRAM array and periphery supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal1 straps at 75.6 um keep the static drop far below 2% (see the power-grid run record).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright and mirrored SRAMs: horizontal Metal5 straps cross their vertical Metal4 supply pins.
# The 20 um pitch puts at least two VDD straps over the 47 um periphery supply pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -orient {R0 MX} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The turned tag buffer has horizontal Metal4 supply pins, which the TopMetal1 straps cross
define_pdn_grid -name turned_sram -macro -cells {RM_IHPSG13_*} -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid turned_sram -layers {Metal4 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/3_pdn.odb
