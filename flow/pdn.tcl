# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with block pins on the top layer
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper via cuts for the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the macros from their M4 pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Give the narrow line buffers straps of their own, since only two core straps cross each
# The grid has no halo, because a halo edge that cuts a core M6 strap leaves
# a sliver that gets no via to the M5 straps.
define_pdn_grid -name line_buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {0 0 0 0}
add_pdn_stripe -grid line_buffers -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.500
add_pdn_connect -grid line_buffers -layers {M4 M5}
add_pdn_connect -grid line_buffers -layers {M5 M6}

# Build the grid and stop on any via that it could not place
with_output_to_variable grid_messages {pdngen}
puts -nonewline $grid_messages
if {[regexp {No via inserted} $grid_messages]} {
  error "pdn: the grid misses vias between its layers"
}
