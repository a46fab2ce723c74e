# Slice power grid: M1/M2 rails, M5 straps as the supply pins, SRAM M4 stripes joined to M5

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width $::env(SLICE_STRAP_WIDTH) -spacing $::env(SLICE_STRAP_SPACING) \
  -pitch $::env(SLICE_STRAP_PITCH) -offset $::env(SLICE_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# SRAMs
# The macros stay unrotated, so their M4 stripes run across the M5 straps and join them by V4.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
