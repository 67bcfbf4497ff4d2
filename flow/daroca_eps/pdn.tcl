add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps are narrow, because a stack from M6 to M9 left M7 pads 1.6 um wide (the deck's limit is
# 0.64) and V6 cuts too close together
# the M9 straps are the block's supply pins, under the chip's bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# the drop was set by the M6 straps and the slices' M6 pins between M7 straps 21.6 um apart, so M7
# straps stand every 5.44 um (on the deck's 32 nm grid); M8 and M9 straps stand every 10.8 um, 2.0 um
# wide about the same centres, so every bump point stays on its strap
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.176 -pitch 5.44 -offset 1.976
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 cut pitches break the spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M6 supply pins to the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells eps_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# memories: their M4 supply bars are thin, so M5 straps cross them every 1.08 um and reach the M6
# straps above; with the core grid's straps alone a bar carried its macro's current about 4 um
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
