# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the supply pins on M9
# The tile draws about 100 mW at the typical corner, about 5 W/mm2 in all and over 20 W/mm2
# under the register files. M8 and M9 carry the widest straps that the kit allows (2 um) at
# 7.2 um, so that the drop stays within the tile's share of the limit. M5 and M7 straps twice
# as dense left the router violations at the register file pins, whose escapes need the M5
# tracks of the halo.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(FLOW_M5_STRAP_WIDTH) -spacing $::env(FLOW_M5_STRAP_SPACING) \
    -pitch $::env(FLOW_M5_STRAP_PITCH) -offset $::env(FLOW_M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0

# Join the layers
# Vias above M6 need a wider cut pitch than pdngen draws, or V6 and V8 spacing fails.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the M4 supply pins of every bank to the M5 straps over it
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Give the register files M5 straps of their own at a quarter of the core's pitch
# Each draws 7.4 mW over 8.36 x 33.6 um, which one or two core straps of each rail could not
# carry to M6 within the drop budget. The core straps stop at their halo.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
