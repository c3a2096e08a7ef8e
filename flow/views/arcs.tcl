# Port arcs of a Liberty view, set from the level's own derated timing

# The parent derates a view's delay arcs with its own global derates, but never its setup and hold arcs. So the
# checks at the inputs take the derated times as they are, and the clock-to-output arcs take them divided by the
# parent's derates, which the parent applies again.
set parent_late  1.05
set parent_early 0.95

# {clock patterns ...}: a data port goes with the first clock whose patterns match it
proc port_clock {port clock_patterns} {
    foreach {clock patterns} $clock_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $clock
            }
        }
    }
    return ""
}

proc finite {value} {
    expr {$value ne "" && [string is double $value] && abs($value) < 1e9}
}

# Each data port's checks and clock-to-output times in this session, as dicts keyed by "port edge": input setup and
# hold against the clock pin, from an input delay of 0 and no uncertainty, and the late and early output arrival.
proc measure_ports {clock_patterns} {
    set data_inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        set clock [port_clock $name $clock_patterns]
        lappend data_inputs [list $port $name $clock]
    }

    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach entry $data_inputs {
        lassign $entry port name clock
        set_input_delay 0 -clock $clock $port
    }

    set setup {}
    set hold {}
    foreach entry $data_inputs {
        lassign $entry port name clock
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            if {[finite $late]} {
                dict set setup "$name $edge" [expr {$period - $late}]
            }
            if {[finite $early]} {
                dict set hold "$name $edge" [expr {-$early}]
            }
        }
    }

    set late_out {}
    set early_out {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set late [get_property $port arrival_max_$edge]
            set early [get_property $port arrival_min_$edge]
            if {[finite $late] && [finite $early]} {
                dict set late_out "$name $edge" [expr {$late / $::parent_late}]
                dict set early_out "$name $edge" [expr {$early / $::parent_early}]
            }
        }
    }
    return [list $setup $hold $late_out $early_out]
}

# Each data port's slack or arrival as the session stands, keyed by "check port edge": input setup and hold slack,
# late and early output arrival. Inputs get an input delay of 0 on their clock and no uncertainty.
proc port_times {clock_patterns} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set times {}
    foreach port [all_inputs] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        set name [get_full_name $port]
        set_input_delay 0 -clock [port_clock $name $clock_patterns] $port
        foreach edge {rise fall} {
            foreach {check property} {setup_rising slack_max hold_rising slack_min} {
                set value [get_property $port ${property}_$edge]
                if {[finite $value]} {
                    dict set times "$check $name $edge" $value
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check property} {max arrival_max min arrival_min} {
                set value [get_property [sta::get_port_pin $port] ${property}_$edge]
                if {[finite $value]} {
                    dict set times "$check $name $edge" $value
                }
            }
        }
    }
    return $times
}

# the commands of the level's SDC files that start with the given word
proc sdc_commands {files word} {
    set commands {}
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp "^\\s*$word\\s" $line]} {
                lappend commands $line
            }
        }
        close $channel
    }
    if {![llength $commands]} {
        error "views: no $word in $files"
    }
    return $commands
}

proc write_times {file times} {
    set channel [open $file w]
    dict for {key value} $times {
        lassign $key check port edge
        puts $channel [list $check $port $edge $value]
    }
    close $channel
}

proc read_times {file} {
    set times {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            lassign $line check port edge value
            dict set times "$check $port $edge" $value
        }
    }
    close $channel
    return $times
}

# a netlist whose one instance is the view's cell, each pin on a port of the same name
proc harness_netlist {cell_name file} {
    set cell [get_lib_cells */$cell_name]
    if {[llength $cell] != 1} {
        error "views: [llength $cell] cells named $cell_name in the libraries"
    }
    set buses {}
    set scalars {}
    foreach port [get_lib_pins -of_objects $cell] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set name [get_name $port]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
        } else {
            dict set scalars $name $direction
        }
    }
    set declarations {}
    dict for {bus bits} $buses {
        set direction [dict get $scalars $bus]
        dict unset scalars $bus
        lappend declarations "$direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;" $bus
    }
    dict for {name direction} $scalars {
        lappend declarations "$direction $name;" $name
    }
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel "module ${cell_name}_harness ([join [dict values $declarations] {, }]);"
    foreach declaration [dict keys $declarations] {
        puts $channel "    $declaration"
    }
    puts $channel "    $cell_name u_level ([join [lmap name [dict values $declarations] { format .%s(%s) $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
}

proc numbers {text} {
    regexp {"(.*)"} $text -> inside
    split [string map {" " ""} $inside] ,
}

# linear interpolation in a row, clamped to its ends
proc interpolate {index row at} {
    if {$at <= [lindex $index 0]} {
        return [lindex $row 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index $i-1]
        set x1 [lindex $index $i]
        if {$at <= $x1 || $i == [llength $index] - 1} {
            set y0 [lindex $row $i-1]
            set y1 [lindex $row $i]
            return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
        }
    }
}

# Shifts each port table of the Liberty file so that its value at the session's conditions equals the measured time:
# a zero slew at the clock pin and the data pin for the checks, a zero clock slew and the load given for the
# clock-to-output arcs. Returns {kind shifts} with the list of shifts of each kind.
# With relative set, measured is a dict of shifts keyed "group port edge" instead.
proc shift_tables {in_file out_file measured load {relative 0}} {
    if {$relative} {
        set targets {}
        dict for {key shift} $measured {
            lassign $key group port edge
            dict set targets $group "$port $edge" $shift
        }
    } else {
        lassign $measured setup hold late_out early_out
        set targets [dict create setup_rising $setup hold_rising $hold max $late_out min $early_out]
    }

    set input [open $in_file]
    set lines [split [read $input] \n]
    close $input

    set templates {}
    set pin ""
    set pin_cap 0.0
    set type ""
    set early 0
    set table ""
    set buffer {}
    set shifts {}
    set missing {}
    set output {}
    foreach line $lines {
        if {$table ne ""} {
            lappend buffer $line
            if {[string match {*);*} $line]} {
                lappend output {*}[shift_one $buffer $templates $table $pin $pin_cap $type $early $targets $load $relative \
                    shifts missing]
                set table ""
            }
            continue
        }
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            set current $template
        } elseif {[regexp {^\s*(index_[12])\((.*)\);} $line -> axis values] && [info exists current]} {
            dict set templates $current $axis [numbers $values]
        } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
            set pin_cap 0.0
        } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value]} {
            set pin_cap $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set early 0
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond :} $line]} {
            set early 1
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> kind template]} {
            set table [list $kind $template]
            set buffer {}
        }
        lappend output $line
    }

    if {[llength $missing]} {
        error "views: [llength $missing] port tables have no measured time, first [lindex $missing 0]"
    }
    dict unset shifts seen
    set channel [open $out_file w]
    puts -nonewline $channel [join $output \n]
    close $channel
    return $shifts
}

proc shift_one {buffer templates table pin pin_cap type early targets load relative shifts_name missing_name} {
    upvar $shifts_name shifts $missing_name missing
    lassign $table kind template
    set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
    if {$type in {setup_rising hold_rising}} {
        set group $type
    } elseif {$type eq "rising_edge"} {
        set group [expr {$early ? "min" : "max"}]
    } else {
        return $buffer
    }

    set rows {}
    foreach line $buffer {
        if {[regexp {"[^"]*"} $line]} {
            lappend rows [numbers $line]
        }
    }
    if {![dict exists $targets $group "$pin $edge"]} {
        lappend missing "$pin $group $edge"
        return $buffer
    }
    # The times are kept by port and edge alone, so a second table of the same kind would take the first one's.
    if {[dict exists $shifts seen "$group $pin $edge"]} {
        error "views: $pin has two $group tables for a $edge edge"
    }
    dict set shifts seen "$group $pin $edge" 1
    set target [dict get $targets $group "$pin $edge"]

    # first row: zero slew at the related pin
    if {[lindex [dict get $templates $template index_1] 0] != 0} {
        error "views: table $template of $pin does not start at a zero slew"
    }
    if {$relative} {
        set now 0.0
    } elseif {$group in {setup_rising hold_rising}} {
        if {[lindex [dict get $templates $template index_2] 0] != 0} {
            error "views: table $template of $pin does not start at a zero data slew"
        }
        set now [lindex $rows 0 0]
    } else {
        set now [interpolate [dict get $templates $template index_2] [lindex $rows 0] [expr {$load + $pin_cap}]]
    }
    set shift [expr {$target - $now}]
    dict lappend shifts $group $shift

    set text {}
    foreach row $rows {
        lappend text "\"[join [lmap value $row { format %.2f [expr {$value + $shift}] }] ,]\""
    }
    set head [lindex [regexp -inline {^\s*values\(} [lindex $buffer 0]] 0]
    set lines {}
    set last [expr {[llength $text] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set line [expr {$i == 0 ? $head : ""}][lindex $text $i][expr {$i == $last ? ");" : ",\\"}]
        lappend lines $line
    }
    return $lines
}
