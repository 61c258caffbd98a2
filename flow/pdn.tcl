# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tap columns
# The chip feeds each rail at x = (2k+1) W/12 on the centre line. The TopMetal1 pitch divides the tap spacing,
# so one VDD strap and one VSS strap straddle every tap. Rounding the pitch to 10 nm moves the last tap less
# than 0.2 um off the middle of its pair.
set tap_spacing [expr {$die_width / $taps}]
set top_pitch [expr {round(100 * $tap_spacing / $top_per_tap) / 100.0}]
set first_tap [expr {$tap_spacing / 2}]
set vdd_middle [expr {$first_tap - ($top_spacing + $top_width) / 2}]
set top_offset [expr {fmod($vdd_middle - $margin_x, $top_pitch)}]

# Core grid
# pdngen joins each layer to the next one up, and Metal5 runs parallel to the rails, so narrow Metal4 straps
# under the TopMetal1 straps carry the rails up to Metal5. Offsets count to the middle of a strap.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $riser_layer -width $riser_width -pitch $top_pitch \
    -spacing [expr {$top_spacing + $top_width - $riser_width}] \
    -offset $top_offset -starts_with POWER
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -spacing $top_spacing \
    -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $riser_layer]
add_pdn_connect -grid core -layers [list $riser_layer $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_layer]

# Macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes, and most VDD! stripes cover only 39 um at
# the pin edge, so the Metal5 straps over a macro stand close enough to cross every stripe of each supply.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -halo [list $halo $halo]
add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 4
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $top_layer]

pdngen
