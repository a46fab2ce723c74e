# Top power grid: spine rails and M5 straps, M6/M7 straps over everything, M8/M9 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# Each slice draws about 110 mA a rail, which enters it where the top's M6 straps cross its
# own M5 straps (5.4 um pitch). With M6 pairs every 5.4 um and M7 pairs every 10.8 um, a slice
# has about 900 V5 crossings and 460 M6/M7 crossings a rail, 0.12 mA and 0.24 mA each. An M6
# strap of 0.288 um then drops about 0.4 mV between its M7 feeds, and an M7 strap of 0.544 um,
# with 7 mA of its slice's share, about 2 mV between M8 straps 21.6 um apart, both at 0.4 ohm a
# square. M8 and M9 straps of 1.6 um form the mesh that the bumps feed, M9 pairs every 16.2 um,
# so a 16 um pad covers one strap of each rail.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 16.2 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own cut pitches break V6 spacing between M6 and M7 and the GDS check between M8 and M9.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slice's M5 straps are its supply pins. The top's M6 straps pass over it, and this grid
# only drops vias from them onto the slice's straps. The spine's M5 straps stop 1 um short of
# the slices. Without that margin they ended 0.15 um below the north slices' port edge, and 234
# wires into those pins broke the M5 corner spacing at the strap ends.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tbu_slice -halo 1.0
add_pdn_connect -grid slices -layers {M5 M6}
