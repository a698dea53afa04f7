source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the pin shapes. A routed layout shows its signal
# layers, but not the met5 straps, which would cover everything.
set options [list \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Blockages false}]
if {[info exists ::env(IMAGE_LAYERS)] && $::env(IMAGE_LAYERS)} {
    lappend options -display_option {Layers/met5 false} -display_option {Layers/via4 false} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false}
} else {
    lappend options -display_option {Layers/* false}
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : $FINAL_IMAGE_RESOLUTION}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
