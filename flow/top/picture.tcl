# Picture of the placed top, with the supply nets hidden so that the spine's cells show

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
