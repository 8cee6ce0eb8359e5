add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, thin M7 risers and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.16 -pitch 10.8 -offset 2.7

# the widest M8 and M9 straps that the rules allow, at the 1 um of space
# that long wide straps need
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.0 -offset 2.7

# M8 runs along the rails, so the grid cannot join them to it: thin M7
# risers cross the rails instead, through stacks kept on the signal tracks
# so that M3 to M6 lose few tracks. V6 cuts need 45 nm and V8 cuts 57 nm of
# space, more than the generated arrays give, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps cross every M4 supply pin and rise to M8. Two rows of
# cuts in each stack keep the M6 and M7 pads small, because the wires out
# of the pin channels cross the macros on those layers.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid macros -layer M5 -width 0.216 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
