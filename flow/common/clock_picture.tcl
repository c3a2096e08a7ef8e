# Picture of a level's clock tree: the clock nets' wires over the cells and macros

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1200 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock true} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE)
