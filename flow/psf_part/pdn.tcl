# Partition power grid: Metal1 rails, Metal5 straps over the memories,
# TopMetal1 straps as the partition's supply pins
source [file dirname [info script]]/../common.tcl
source $flow_dir/psf_part/setup.tcl

load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the pins that the top's TopMetal2 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grids
# The memories' supply pins run north to south on Metal4, so horizontal
# Metal5 straps cross every one of them and carry the supply up to
# TopMetal1.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.32 -offset 5.04
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

report_stage_area pdn
save_stage pdn
