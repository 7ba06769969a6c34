# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_core_ring

# The straps over the bank column meet no rails, so the ring joins them to the rest of the grid.
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offset {0.084 0.084}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# MACRO GRID
# The SRAM supplies are M4 bars across the whole macro, so the core M5 straps that cross it take them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
