# Outline, pins and macros of a level, read from the text of its DEF and LEF files

# Every reader raises an error on a statement it cannot read, so that nothing is skipped unseen.

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc def_tokens {text} {
    regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; " ; "} $text]
}

# Pin shapes come relative to the pin's placement. Every pin in our layouts is placed N,
# so a pin in another orientation is refused rather than turned.
proc def_pin {text} {
    set tokens [def_tokens $text]
    if {[lindex $tokens 0] ne "-"} {
        error "a pin statement that does not start with '-': [string range $text 0 80]"
    }
    set name [lindex $tokens 1]
    set direction ""
    set use SIGNAL
    set status UNPLACED
    set shapes {}
    set port {}
    set index 2
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        incr index
        if {$token eq ";"} {
            break
        }
        if {$token ne "+"} {
            error "pin $name: '$token' where a '+' was expected"
        }
        set key [lindex $tokens $index]
        incr index
        switch -- $key {
            NET {
                incr index
            }
            SPECIAL {
            }
            DIRECTION {
                set direction [lindex $tokens $index]
                incr index
            }
            USE {
                set use [lindex $tokens $index]
                incr index
            }
            PORT {
                if {$port ne {}} {
                    error "pin $name: a port without a placement"
                }
            }
            LAYER {
                set layer [lindex $tokens $index]
                set corners [lrange $tokens [expr {$index + 1}] [expr {$index + 8}]]
                if {![regexp {^\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} [join $corners] - x0 y0 x1 y1]} {
                    error "pin $name: cannot read the shape on $layer: [join $corners]"
                }
                lappend port [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                incr index 9
            }
            PLACED - FIXED - COVER {
                set place [lrange $tokens $index [expr {$index + 4}]]
                if {![regexp {^\( (-?\d+) (-?\d+) \) (\S+)$} [join $place] - x y orientation]} {
                    error "pin $name: cannot read the placement [join $place]"
                }
                if {$orientation ne "N"} {
                    error "pin $name: placed $orientation, and only N is read"
                }
                foreach shape $port {
                    lassign $shape layer x0 y0 x1 y1
                    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                }
                set port {}
                set status $key
                incr index 5
            }
            default {
                error "pin $name: cannot read '+ $key'"
            }
        }
    }
    if {$port ne {}} {
        error "pin $name: a port without a placement"
    }
    return [list $name [list $direction $use $status [lsort $shapes]]]
}

# Instance, master, status, x, y and orientation of a component statement
proc def_component {text} {
    set tokens [def_tokens $text]
    lassign $tokens dash name master
    if {$dash ne "-" || $master eq ""} {
        error "cannot read the component statement [string range $text 0 80]"
    }
    set place [list UNPLACED "" "" ""]
    for {set index 3} {$index < [llength $tokens]} {incr index} {
        if {[lindex $tokens $index] ne "+"} {
            continue
        }
        set key [lindex $tokens [expr {$index + 1}]]
        if {$key in {PLACED FIXED COVER}} {
            set words [join [lrange $tokens [expr {$index + 2}] [expr {$index + 6}]]]
            if {![regexp {^\( (-?\d+) (-?\d+) \) (\S+)$} $words - x y orientation]} {
                error "component $name: cannot read the placement $words"
            }
            set place [list $key $x $y $orientation]
        }
    }
    return [list $name [list $master {*}$place]]
}

# Units, die, pins and the components whose master is one of BLOCKS, from a DEF file
proc def_layout {path blocks} {
    set channel [open $path r]
    set layout [dict create design "" units "" die "" pins {} macros {} pin_count "" component_count ""]
    set section ""
    set statement ""
    set keep 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        switch -- $section {
            "" {
                if {[regexp {^DESIGN (\S+) ;$} $line - design]} {
                    dict set layout design $design
                } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line - units]} {
                    dict set layout units $units
                } elseif {[regexp {^DIEAREA (.*);$} $line - points]} {
                    set numbers [regexp -all -inline {\-?\d+} $points]
                    if {[llength $numbers] != 4} {
                        close $channel
                        error "$path: the die is not one rectangle: $line"
                    }
                    lassign $numbers x0 y0 x1 y1
                    dict set layout die [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                } elseif {[regexp {^PINS (\d+) ;$} $line - count]} {
                    dict set layout pin_count $count
                    set section PINS
                } elseif {[regexp {^COMPONENTS (\d+) ;$} $line - count]} {
                    dict set layout component_count $count
                    set section COMPONENTS
                }
            }
            PINS {
                if {$line eq "END PINS"} {
                    set section ""
                    continue
                }
                append statement " " $line
                if {[string index $line end] eq ";"} {
                    if {[catch {def_pin $statement} pin]} {
                        close $channel
                        error "$path: $pin"
                    }
                    dict set layout pins {*}$pin
                    set statement ""
                }
            }
            COMPONENTS {
                if {$line eq "END COMPONENTS"} {
                    set section ""
                    continue
                }
                if {[regexp {^-\s+\S+\s+(\S+)} $line - master]} {
                    if {$keep} {
                        close $channel
                        error "$path: a component statement without its ';': [string range $statement 0 80]"
                    }
                    set keep [expr {$master in $blocks}]
                    set statement ""
                }
                if {$keep} {
                    append statement " " $line
                    if {[string index $line end] eq ";"} {
                        if {[catch {def_component $statement} component]} {
                            close $channel
                            error "$path: $component"
                        }
                        dict set layout macros {*}$component
                        set keep 0
                    }
                }
            }
        }
    }
    close $channel
    foreach {key what} {design "no DESIGN line" units "no UNITS line" die "no DIEAREA" pin_count "no PINS section" \
            component_count "no COMPONENTS section"} {
        if {[dict get $layout $key] eq ""} {
            error "$path: $what"
        }
    }
    if {[dict size [dict get $layout pins]] != [dict get $layout pin_count]} {
        error "$path: [dict size [dict get $layout pins]] pins read of the [dict get $layout pin_count] declared"
    }
    return $layout
}

# Masters of class BLOCK in LEF files
proc lef_blocks {paths} {
    set blocks {}
    foreach path $paths {
        set macro ""
        foreach line [split [read_text $path] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line - macro]} {
                continue
            }
            if {$macro ne "" && [regexp {^\s*CLASS\s+(\S+)} $line - class]} {
                if {$class eq "BLOCK"} {
                    lappend blocks $macro
                }
                set macro ""
            }
        }
    }
    return $blocks
}

# A micron value from a LEF file as a whole number of database units
proc lef_units {value units} {
    if {![string is double -strict $value]} {
        error "'$value' is no number"
    }
    set scaled [expr {$value * $units}]
    set whole [expr {round($scaled)}]
    if {abs($scaled - $whole) > 0.01} {
        error "$value um is off the $units per um grid"
    }
    return $whole
}

# The one macro of an abstract LEF: name, size and pins, in database units at UNITS per um
proc lef_abstract {path units} {
    set tokens [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read_text $path] ""]]
    set abstract [dict create name "" size "" pins {}]
    set count [llength $tokens]
    set index 0

    # the index past the next ';'
    set skip {{tokens index} {
        while {$index < [llength $tokens] && [lindex $tokens $index] ne ";"} {
            incr index
        }
        expr {$index + 1}
    }}

    while {$index < $count} {
        set token [lindex $tokens $index]
        switch -- $token {
            UNITS {
                set index [expr {[lsearch -exact -start $index $tokens END] + 2}]
            }
            MACRO {
                if {[dict get $abstract name] ne ""} {
                    error "$path: more than one macro"
                }
                set name [lindex $tokens [incr index]]
                dict set abstract name $name
                incr index
                while {$index < $count} {
                    set key [lindex $tokens $index]
                    switch -- $key {
                        SIZE {
                            lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] width by height semicolon
                            if {$by ne "BY" || $semicolon ne ";"} {
                                error "$path: cannot read SIZE"
                            }
                            dict set abstract size [list [lef_units $width $units] [lef_units $height $units]]
                            incr index 5
                        }
                        ORIGIN {
                            lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]] x y
                            if {[lef_units $x $units] != 0 || [lef_units $y $units] != 0} {
                                error "$path: the macro's origin is not 0 0"
                            }
                            set index [apply $skip $tokens $index]
                        }
                        CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY - EEQ - SOURCE {
                            set index [apply $skip $tokens $index]
                        }
                        OBS {
                            incr index
                            while {$index < $count && [lindex $tokens $index] ne "END"} {
                                set index [apply $skip $tokens $index]
                            }
                            incr index
                        }
                        PIN {
                            set pin [lindex $tokens [incr index]]
                            incr index
                            set direction ""
                            set use SIGNAL
                            set shapes {}
                            while {1} {
                                if {$index >= $count} {
                                    error "$path: pin $pin has no END"
                                }
                                set word [lindex $tokens $index]
                                if {$word eq "END"} {
                                    if {[lindex $tokens [expr {$index + 1}]] ne $pin} {
                                        error "$path: pin $pin ends as [lindex $tokens [expr {$index + 1}]]"
                                    }
                                    incr index 2
                                    break
                                }
                                switch -glob -- $word {
                                    DIRECTION {
                                        set direction [lindex $tokens [expr {$index + 1}]]
                                        set index [apply $skip $tokens $index]
                                    }
                                    USE {
                                        set use [lindex $tokens [expr {$index + 1}]]
                                        set index [apply $skip $tokens $index]
                                    }
                                    SHAPE - ANTENNA* - PROPERTY {
                                        set index [apply $skip $tokens $index]
                                    }
                                    PORT {
                                        incr index
                                        set layer ""
                                        while {[lindex $tokens $index] ne "END"} {
                                            if {$index >= $count} {
                                                error "$path: a port of pin $pin has no END"
                                            }
                                            switch -- [lindex $tokens $index] {
                                                LAYER {
                                                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 2}]] layer semicolon
                                                    if {$semicolon ne ";"} {
                                                        error "$path: pin $pin: cannot read the layer statement"
                                                    }
                                                    incr index 3
                                                }
                                                RECT {
                                                    set values [lrange $tokens [expr {$index + 1}] [expr {$index + 5}]]
                                                    if {[lindex $values 4] ne ";" || $layer eq ""} {
                                                        error "$path: pin $pin: cannot read the rectangle [join $values]"
                                                    }
                                                    lassign [lmap value [lrange $values 0 3] {lef_units $value $units}] x0 y0 x1 y1
                                                    lappend shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                                                    incr index 6
                                                }
                                                CLASS {
                                                    set index [apply $skip $tokens $index]
                                                }
                                                default {
                                                    error "$path: pin $pin: cannot read '[lindex $tokens $index]'"
                                                }
                                            }
                                        }
                                        incr index
                                    }
                                    default {
                                        error "$path: pin $pin: cannot read '$word'"
                                    }
                                }
                            }
                            dict set abstract pins $pin [list $direction $use [lsort $shapes]]
                        }
                        END {
                            if {[lindex $tokens [expr {$index + 1}]] ne $name} {
                                error "$path: macro $name ends as [lindex $tokens [expr {$index + 1}]]"
                            }
                            incr index 2
                            break
                        }
                        default {
                            error "$path: macro $name: cannot read '$key'"
                        }
                    }
                }
            }
            END {
                if {[lindex $tokens [expr {$index + 1}]] ne "LIBRARY"} {
                    error "$path: cannot read 'END [lindex $tokens [expr {$index + 1}]]'"
                }
                incr index 2
            }
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE {
                set index [apply $skip $tokens $index]
            }
            default {
                error "$path: cannot read '$token'"
            }
        }
    }
    if {[dict get $abstract name] eq "" || [dict get $abstract size] eq ""} {
        error "$path: no macro with a size"
    }
    return $abstract
}
