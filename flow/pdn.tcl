# Power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 over the SRAMs
source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set out $build_dir/pdn
file mkdir $out

read_db $build_dir/scan/scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_mem -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .*u_mem -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .*u_mem -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins are upright Metal4 bars, which only Metal5 straps across the macro can reach.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset \
    -number_of_straps $macro_m5_pairs
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
