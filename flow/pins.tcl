# Pins where the hand-off abstract has them
# The chip's floorplan routes to the pins of release 2.4, so every signal pin takes the layer and shape
# that the committed abstract gives it, and a pin that it lacks stops the floorplan. The edges, spans and
# order came from place_pins on the layout of release 2.2 (integration notes, Pins).
set abstract handoff/lsm.lef
set channel [open $abstract]
set pin ""
set placed_pins 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^PIN (\S+)$} $line -> name]} {
        set pin $name
        set use ""
        set layer ""
        set shape {}
    } elseif {$pin eq ""} {
        continue
    } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;$} $line -> x0 y0 x1 y1]} {
        lappend shape [list $x0 $y0 $x1 $y1]
    } elseif {$line eq "END $pin"} {
        if {$use eq "SIGNAL"} {
            if {[$block findBTerm $pin] eq "NULL"} { error "pins: $pin of $abstract is no port of this design" }
            if {$layer eq "" || [llength $shape] != 1} { error "pins: $pin has [llength $shape] shapes in $abstract, not one" }
            lassign [lindex $shape 0] x0 y0 x1 y1
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            incr placed_pins
        }
        set pin ""
    }
}
close $channel

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$term getName] has no place in $abstract" }
}
puts "pins: $placed_pins signal pins placed as $abstract gives them"
