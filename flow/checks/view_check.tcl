# A level's Liberty view against its sign-off timing, port by port, in a harness with the view as its one instance

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set timing_dir $::env(SIGNOFF_TIMING)
set failures {}

# sign-off's constraints of this mode
set setup_lines {}
set channel [open $timing_dir/sta.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(sdc|vars|root) } $line]} {
        lappend setup_lines $line
    }
}
close $channel
if {[llength $setup_lines] != 3} {
    error "view check: $timing_dir/sta.tcl does not name the constraints"
}
namespace eval ::so {}
foreach line $setup_lines {
    eval $line
}

# Reference pin arrivals, late for -max budgets and early for -min ones, inputs and outputs alike, and each port's
# worst slack, from a session set up as sign-off's timing.
set reference {}
set replica {}
set channel [open $::env(REFERENCE_FILE)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "port" && [llength $line] == 4} {
        lassign $line - name check slack
        dict set replica $check $name $slack
    } elseif {[lindex $line 0] eq "reference" && [llength $line] == 5} {
        lassign $line - clock pin late early
        dict set reference $clock [list $late $early]
    } else {
        error "view check: unparsed line in $::env(REFERENCE_FILE): $line"
    }
}
if {![dict size $reference] || ![dict size $replica]} {
    error "view check: $::env(REFERENCE_FILE) has no reference arrival or no port slack"
}
close $channel

foreach lib [concat $::env(LIB_FILES) $::env(VIEW_LIB)] {
    read_liberty $lib
}

# harness netlist: every port of the view cell on a port of the same name
set cell [get_lib_cells */$level]
if {[llength $cell] != 1} {
    error "view check: [llength $cell] cells named $level in the libraries"
}
set ports {}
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
        lappend ports [list $name $direction]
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
    lappend ports [list $name $direction]
}
file mkdir [file dirname $::env(HARNESS_FILE)]
set channel [open $::env(HARNESS_FILE) w]
puts $channel "module ${level}_harness ([join [dict values $declarations] {, }]);"
foreach declaration [dict keys $declarations] {
    puts $channel "    $declaration"
}
puts $channel "    $level u_level ([join [lmap name [dict values $declarations] { format .%s(%s) $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $::env(HARNESS_FILE)
link_design ${level}_harness

# Port budgets: the harness has no register to refer to, so each delay gets the reference pin's arrival.
proc shifted_delay {command args} {
    set clock ""
    set side ""
    set value ""
    set rest {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-clock -reference_pin}} {
            incr i
            if {$word eq "-clock"} {
                set clock [lindex $args $i]
                catch {set clock [get_name $clock]}
                lappend rest -clock [lindex $args $i]
            }
        } elseif {$word in {-max -min}} {
            set side $word
            lappend rest $word
        } elseif {$value eq "" && [string is double -strict $word]} {
            set value $word
        } else {
            lappend rest $word
        }
    }
    if {$side eq "" || $clock eq "" || $value eq ""} {
        error "view check: $command $args needs -max or -min, a clock and a delay"
    }
    if {![dict exists $::reference $clock]} {
        error "view check: no reference arrival for $clock"
    }
    lassign [dict get $::reference $clock] late early
    set offset [expr {$side eq "-max" ? $late : $early}]
    if {$command eq "set_output_delay"} {
        set offset [expr {-$offset}]
    }
    real_$command [expr {$value + $offset}] {*}$rest
}
foreach command {set_input_delay set_output_delay} {
    rename $command real_$command
    interp alias {} $command {} shifted_delay $command
}
# The timer's warnings look for the SDC line in the caller's frame, which the alias above has replaced.
proc ::sta::sdc_filename {} { return SDC }
proc ::sta::sdc_file_line {} { return 1 }

set ::clock_tree_built 1
dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
    source $file
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# harness slack of each port and check, in ps
proc worst {values} {
    set finite [lmap value $values { expr {$value ne "" && [string is double $value] && abs($value) < 1e9 ? $value : [continue]} }]
    if {![llength $finite]} {
        return ""
    }
    tcl::mathfunc::min {*}$finite
}
set harness {}
foreach entry $ports {
    lassign $entry name direction
    set port [get_ports $name]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    set late [worst [list [get_property $port slack_max_rise] [get_property $port slack_max_fall]]]
    set early [worst [list [get_property $port slack_min_rise] [get_property $port slack_min_fall]]]
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    if {$late ne ""} {
        dict set harness "$kind setup" $name $late
    }
    if {$early ne ""} {
        dict set harness "$kind hold" $name $early
    }
}

# Sign-off's slack lines: the endpoint slack at an output, and at an input each endpoint whose worst path starts
# there. Sign-off keeps one path an endpoint, so an input whose worst endpoint has a worse path from elsewhere is listed
# only with a better slack, or not at all.
set signoff {}
set port_info {}
set slack_lines {}
set channel [open $timing_dir/sta.tsv]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind eq "port"} {
        if {[llength $fields] < 6} {
            lappend failures "unparsed port line: $line"
            continue
        }
        lassign $fields - name direction tied constant clocked
        dict set port_info $name [list $direction $constant $clocked [expr {[llength $fields] > 6}]]
    } elseif {$kind eq "slack"} {
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            lappend failures "unparsed slack line: $line"
            continue
        }
        lassign $fields - side role at_port slack end start
        lappend slack_lines [list $role [expr {$slack * 1000.0}] $end $start]
    }
}
close $channel
if {![dict size $port_info] || ![llength $slack_lines]} {
    error "view check: $timing_dir/sta.tsv has no port or slack lines"
}
foreach entry $slack_lines {
    lassign $entry role slack end start
    switch -- $role {
        setup - hold {
            if {![dict exists $port_info $start] || [lindex [dict get $port_info $start] 0] ne "input"} {
                continue
            }
            set check "input $role"
            set name $start
        }
        "output setup" - "output hold" {
            set check $role
            set name $end
        }
        default {
            continue
        }
    }
    if {![dict exists $signoff $check $name] || $slack < [dict get $signoff $check $name]} {
        dict set signoff $check $name $slack
    }
}

# ports that one side may lack, with the reason
proc reason_for {check name} {
    if {[dict exists $::port_info $name]} {
        lassign [dict get $::port_info $name] direction constant clocked reaches
        if {$constant} {
            return "held by case analysis"
        }
        if {!$reaches} {
            return "nothing behind the port"
        }
    }
    return ""
}

set report [open $::env(REPORT_FILE) w]
puts $report [join {level mode corner check port harness_ps signoff_ps difference_ps listed_ps reason} \t]
foreach check {"input setup" "input hold" "output setup" "output hold"} {
    set names {}
    foreach side [list $harness $replica $signoff] {
        if {[dict exists $side $check]} {
            lappend names {*}[dict keys [dict get $side $check]]
        }
    }
    set names [lsort -unique $names]
    set optimistic ""
    set pessimistic ""
    set compared 0
    set over_15 0
    set unmatched 0
    set hidden 0
    foreach name $names {
        set ours [expr {[dict exists $harness $check $name] ? [dict get $harness $check $name] : ""}]
        set theirs [expr {[dict exists $replica $check $name] ? [dict get $replica $check $name] : ""}]
        set lines_slack [expr {[dict exists $signoff $check $name] ? [dict get $signoff $check $name] : ""}]

        # The session must give sign-off's own figure at an output, and at an input no more than the least of
        # sign-off's endpoint lines that start there.
        if {$lines_slack ne ""} {
            if {$theirs eq "" || $theirs > $lines_slack + 0.01
                || ([string match output* $check] && $theirs < $lines_slack - 0.01)} {
                lappend failures "$check $name: sign-off lists [format %.2f $lines_slack] ps, the session set up as sign-off's gives $theirs"
                continue
            }
            if {$theirs < $lines_slack - 0.01} {
                incr hidden
            }
        }
        set reason [reason_for $check $name]
        if {$ours eq "" || $theirs eq "" || $reason ne ""} {
            set side [expr {$ours eq "" ? "the view" : "sign-off"}]
            if {$reason eq ""} {
                lappend failures "$check $name: no slack in $side"
            } else {
                puts $report [join [list $level $mode $corner $check $name $ours $theirs "" $lines_slack $reason] \t]
                incr unmatched
            }
            continue
        }
        set difference [expr {$ours - $theirs}]
        puts $report [join [list $level $mode $corner $check $name [format %.2f $ours] [format %.2f $theirs] \
            [format %.2f $difference] [expr {$lines_slack eq "" ? "" : [format %.2f $lines_slack]}]] \t]
        incr compared
        if {$difference < -15} {
            incr over_15
        }
        if {$optimistic eq "" || $difference > [lindex $optimistic 1]} {
            set optimistic [list $name $difference]
        }
        if {$pessimistic eq "" || $difference < [lindex $pessimistic 1]} {
            set pessimistic [list $name $difference]
        }
    }
    if {!$compared} {
        lappend failures "$check: no port compared"
        continue
    }
    set verdict [expr {[lindex $optimistic 1] > 1.0 ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        lappend failures "$check: [lindex $optimistic 0] is [format %.1f [lindex $optimistic 1]] ps optimistic"
    }
    puts [format "view check: %s %s %s %-12s %s  %3d ports, optimistic %+.1f ps at %s, pessimistic %+.1f ps at %s, %d over 15 ps pessimistic, %d without slack (with reason), %d worse than sign-off lists them" \
        $level $mode $corner $check $verdict $compared [lindex $optimistic 1] [lindex $optimistic 0] \
        [lindex $pessimistic 1] [lindex $pessimistic 0] $over_15 $unmatched $hidden]
}
close $report

foreach failure $failures {
    puts "view check: $level $mode $corner FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "view check: $level $mode $corner PASS, ports in $::env(REPORT_FILE)"
