# =============================================================================
# picture.tcl : routed top picture with the clock nets
# =============================================================================

# The supply straps of M8 and M9 cover the whole die, and the signal wires
# fill the channels, so the picture keeps only the clock nets' wires over
# the bank outlines and the channels' cells.
read_db $::env(PICTURE_ODB)

set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset
                 Layers/M8 Layers/M9 Layers/V7 Layers/V8
                 Misc/Instances/Pins Misc/Instances/Blockages} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.6 {*}$hidden $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG) from $::env(PICTURE_ODB)"
