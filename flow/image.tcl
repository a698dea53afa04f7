source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply grid and the pin shapes
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    $::env(IMAGE_FILE)
