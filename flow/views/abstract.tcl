# lsq_bank LEF abstract, with the M6 reserve bands left open

read_db $::env(BANK_VIEW_SOURCE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# The abstract closes every layer in use over the whole die. On M6 it closes only what
# lies between the bank's own reserve bands, so that buses crossing the array can use them.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
if {$bands eq {}} {
    error "abstract: no M6 reserve bands in $::env(BANK_VIEW_SOURCE)"
}
set bands [lsort -integer -index 0 $bands]

set closed {}
set bottom [$die yMin]
foreach band $bands {
    lassign $band band_bottom band_top
    if {$band_bottom > $bottom} {
        lappend closed [list $bottom $band_bottom]
    }
    set bottom [expr {max($bottom, $band_top)}]
}
if {$bottom < [$die yMax]} {
    lappend closed [list $bottom [$die yMax]]
}

set rects ""
foreach span $closed {
    lassign $span low high
    append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
}

set channel [open $::env(LEF_FILE) r]
set text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
    error "abstract: no OBS section in $::env(LEF_FILE)"
}
set head [string range $text 0 $obs_start]
set tail [string range $text [expr {$obs_start + 1}] end]
if {![regsub {(\n    LAYER M6 ;\n)(     RECT [^\n]*\n)+} $tail "\\1$rects" tail]} {
    error "abstract: no M6 obstruction in $::env(LEF_FILE)"
}

# The obstruction of a pin layer would also cover the pins, which the top's router can then
# reach only through it. It starts behind the deepest pin instead, so that every pin is
# entered straight from outside the die.
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] != [$die yMin]} {
                error "abstract: pin [$bterm getName] is not on the south edge"
            }
            if {![dict exists $pin_layers $layer]} {
                dict set pin_layers $layer 0
            }
            dict set pin_layers $layer [expr {max([dict get $pin_layers $layer], [$box yMax] - [$die yMin])}]
        }
    }
}
dict for {layer depth} $pin_layers {
    set rect [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$die xMin] / double($dbu)}] [expr {([$die yMin] + $depth) / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    if {![regsub "(\n    LAYER $layer ;\n)(     RECT \[^\n\]*\n)+" $tail "\\1$rect" tail]} {
        error "abstract: no $layer obstruction in $::env(LEF_FILE)"
    }
    puts [format "abstract: %s obstruction starts %.3f um behind the south edge, behind the pins" \
        $layer [expr {$depth / double($dbu)}]]
}
set channel [open $::env(LEF_FILE) w]
puts -nonewline $channel "$head$tail"
close $channel

puts [format "abstract: %s %.3f x %.3f um, %d M6 bands open, %d M6 obstructions" \
    [$block getName] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [llength $bands] [llength $closed]]
