# Picture of the ECO'd top around the spine's middle with only the wires of the nets that ECO 1 routed again

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The other nets' wires go from this session's copy, so that the changed ones stand out.
set changed {}
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
}
close $list
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area {120 10 330 140} -resolution 0.1 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)
