# eac_part power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
source flow/libs.tcl
source flow/part/settings.tcl

read_kit_liberty
read_db $build/2_1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $max_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 rails across the whole macro, reached from the M5 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: $net is not one connected grid"
  }
}

write_db $build/2_2_pdn.odb
