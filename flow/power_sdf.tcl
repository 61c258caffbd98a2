# Delays of the final layout at the typical corner, for a simulation that shows glitches

source flow/settings.tcl

source flow/power_views.tcl

write_sdf -digits 4 $::env(POWER_SDF)
