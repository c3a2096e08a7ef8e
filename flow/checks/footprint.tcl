# Outline, pins and macros of a level against its release footprint file
#
#   tclsh flow/checks/footprint.tcl -footprint FILE -blocks "LEF ..." [-lef LEF] [-def DEF]
#
# The LEF gives the outline and pins, the DEF its die, pins and macro places. Exits 1 on any difference, and on a
# file that cannot be read.

source [file join [file dirname [info script]] .. common footprint_read.tcl]

set options [dict create -blocks "" -lef "" -def ""]
foreach {option value} $argv {
    if {$option ni {-footprint -blocks -lef -def}} {
        puts "FAIL footprint: unknown option $option"
        exit 1
    }
    dict set options $option $value
}

set failures 0
set groups 0
proc report {group passed text} {
    global failures groups
    incr groups
    if {$passed} {
        puts "PASS $group: $text"
    } else {
        puts "FAIL $group: $text"
        incr failures
    }
}

# footprint
if {![dict exists $options -footprint]} {
    puts "FAIL footprint: no footprint file given"
    exit 1
}
set reader [interp create -safe]
if {[catch {
    $reader invokehidden source [dict get $options -footprint]
    foreach name {level release units die pins macros} {
        set footprint_$name [$reader eval [list set footprint_$name]]
    }
} message]} {
    puts "FAIL footprint: cannot read [dict get $options -footprint]: $message"
    exit 1
}
interp delete $reader
set release "release $footprint_release"
lassign $footprint_die die_x0 die_y0 die_x1 die_y1

set expected_pins [dict create]
foreach pin $footprint_pins {
    lassign $pin name direction use status shapes
    dict set expected_pins $name [list $direction $use [lsort [lmap shape $shapes {list {*}$shape}]]]
}
set expected_macros [dict create]
foreach macro $footprint_macros {
    lassign $macro name master status x y orientation
    dict set expected_macros $name [list $master $x $y $orientation]
}

proc um {value} {
    format %.3f [expr {$value / double($::footprint_units)}]
}

proc outline_text {box} {
    lassign $box x0 y0 x1 y1
    return "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um at [um $x0] [um $y0]"
}

# A few names of a kind, for the report
proc some {kind names} {
    return "[llength $names] $kind ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

# Pins against the footprint: each as NAME {direction use shapes}
proc compare_pins {group found {note ""}} {
    global expected_pins release
    set kinds [dict create missing {} added {} direction {} "on another layer" {} resized {} moved {}]
    dict for {name pin} $expected_pins {
        if {![dict exists $found $name]} {
            dict lappend kinds missing $name
            continue
        }
        lassign $pin direction use shapes
        lassign [dict get $found $name] found_direction found_use found_shapes
        if {$direction ne $found_direction || $use ne $found_use} {
            dict lappend kinds direction $name
        } elseif {$shapes ne $found_shapes} {
            set layers [lsort [lmap shape $shapes {lindex $shape 0}]]
            set found_layers [lsort [lmap shape $found_shapes {lindex $shape 0}]]
            set sizes [lsort [lmap shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]
            }]]
            set found_sizes [lsort [lmap shape $found_shapes {
                lassign $shape layer x0 y0 x1 y1
                list $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]
            }]]
            if {$layers ne $found_layers} {
                dict lappend kinds "on another layer" $name
            } elseif {$sizes ne $found_sizes} {
                dict lappend kinds resized $name
            } else {
                dict lappend kinds moved $name
            }
        }
    }
    dict for {name pin} $found {
        if {![dict exists $expected_pins $name]} {
            dict lappend kinds added $name
        }
    }
    set faults {}
    dict for {kind names} $kinds {
        if {$names ne {}} {
            lappend faults [some $kind [lsort -dictionary $names]]
        }
    }
    if {$faults eq {}} {
        report $group 1 "[dict size $found] pins, each on its $release layer, place and size$note"
    } else {
        report $group 0 "against the [dict size $expected_pins] pins of $release: [join $faults {; }]$note"
    }
}

# LEF: outline and pins, its coordinates from the die's lower left corner
set lef [dict get $options -lef]
if {$lef ne ""} {
    if {[catch {lef_abstract $lef $footprint_units} abstract]} {
        report lef_outline 0 "cannot read $lef: $abstract"
        report lef_pins 0 "cannot read $lef"
    } else {
        lassign [dict get $abstract size] width height
        set box [list $die_x0 $die_y0 [expr {$die_x0 + $width}] [expr {$die_y0 + $height}]]
        if {[dict get $abstract name] ne $footprint_level} {
            report lef_outline 0 "$lef holds [dict get $abstract name], not $footprint_level"
        } elseif {$box ne $footprint_die} {
            report lef_outline 0 "[um $width] x [um $height] um, $release has [outline_text $footprint_die]"
        } else {
            report lef_outline 1 "[um $width] x [um $height] um, as $release"
        }
        set found [dict create]
        dict for {name pin} [dict get $abstract pins] {
            lassign $pin direction use shapes
            set moved [lsort [lmap shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                list $layer [expr {$x0 + $die_x0}] [expr {$y0 + $die_y0}] [expr {$x1 + $die_x0}] [expr {$y1 + $die_y0}]
            }]]
            dict set found $name [list $direction $use $moved]
        }
        compare_pins lef_pins $found
    }
}

# DEF: die, pins and macros
set def [dict get $options -def]
if {$def ne ""} {
    if {[catch {
        set blocks [lef_blocks [dict get $options -blocks]]
        if {$blocks eq {}} {
            error "no BLOCK master in [dict get $options -blocks]"
        }
        set layout [def_layout $def $blocks]
    } message]} {
        foreach group {def_outline def_pins macros} {
            report $group 0 "cannot read $def or its macro views: $message"
        }
    } else {
        if {[dict get $layout design] ne $footprint_level} {
            report def_outline 0 "$def holds [dict get $layout design], not $footprint_level"
        } elseif {[dict get $layout units] != $footprint_units} {
            report def_outline 0 "$def has [dict get $layout units] units per um, the footprint $footprint_units"
        } elseif {[dict get $layout die] ne $footprint_die} {
            report def_outline 0 "die [outline_text [dict get $layout die]], $release has [outline_text $footprint_die]"
        } else {
            report def_outline 1 "die [outline_text $footprint_die], as $release"
        }

        set found [dict create]
        set statuses [dict create]
        dict for {name pin} [dict get $layout pins] {
            lassign $pin direction use status shapes
            dict set found $name [list $direction $use $shapes]
            dict incr statuses $status
        }
        compare_pins def_pins $found " ([join [lmap {status count} $statuses {expr {"$count $status"}}] {, }])"

        set faults {}
        dict for {name macro} $expected_macros {
            if {![dict exists $layout macros $name]} {
                lappend faults "$name missing"
                continue
            }
            lassign [dict get $layout macros $name] master status x y orientation
            set seen [list $master $x $y $orientation]
            if {$status eq "UNPLACED"} {
                lappend faults "$name unplaced"
            } elseif {$seen ne $macro} {
                lappend faults "$name $master at [um $x] [um $y] $orientation, $release has\
                    [lindex $macro 0] at [um [lindex $macro 1]] [um [lindex $macro 2]] [lindex $macro 3]"
            }
        }
        dict for {name macro} [dict get $layout macros] {
            if {![dict exists $expected_macros $name]} {
                lappend faults "$name ([lindex $macro 0]) added"
            }
        }
        if {$faults eq {}} {
            report macros 1 "[dict size $expected_macros] macros, each at its $release place and orientation"
        } else {
            report macros 0 "[llength $faults] differ from $release: [join [lrange $faults 0 2] {; }]"
        }
    }
}

if {$groups == 0} {
    puts "FAIL footprint: neither a LEF nor a DEF given"
    exit 1
}
puts "footprint $footprint_level: $groups groups against $release, $failures failed"
exit [expr {$failures > 0}]
