# core_clk insertion of one level at one corner, on sign-off's layout and parasitics
#
# A register's arrival is the midpoint of its early and late arrival of the rising edge, with the derates that the
# SDC sets, as sign-off takes it for clock_arrival_core_clk_func_CORNER_ns. Macros and clock gates are no registers.

package require json

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(SIGNOFF_DIR)

# Sign-off times the flops and clock gates on its own copies of the kit's Liberty, which it keeps beside the run, so
# each library is taken from there where a copy exists.
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
    if {[file exists $out/liberty$lib]} {
        set lib $out/liberty$lib
    }
    read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef

set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The SDC asked for arrivals while reading, so the nets' reduced models are made again with its loads in place.
read_spef $out/parasitics/$corner.spef

# tree from the pin, net by net; a cell is in the tree where core_clk leaves it
proc carries_core_clk {pin} {
    expr {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set tree_cells {}
set sink_levels {}
set macro_pins {}
set other_loads 0
set tree_nets {}
set root [get_nets [[[[ord::get_db_block] findBTerm core_clk] getNet] getName]]
set queue [list [list $root 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net in $tree_nets} continue
    lappend tree_nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        set clocked {}
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[$pin net] ne "NULL" && [carries_core_clk $pin]} {
                lappend clocked $pin
            }
        }
        if {[[sta::sta_to_db_inst $inst] isBlock]} {
            dict set macro_pins [get_full_name $load] $depth
        } elseif {[llength $clocked]} {
            dict lappend tree_cells [get_property $inst ref_name] [expr {$depth + 1}]
            foreach pin $clocked {
                lappend queue [list [$pin net] [expr {$depth + 1}]]
            }
        } elseif {[dict exists $clock_pins [get_full_name $load]]} {
            dict set sink_levels [get_full_name $load] $depth
        } else {
            incr other_loads
        }
    }
}

# routed length of the tree's nets
set wire_file $::env(WIRE_FILE)
report_wire_length -net $tree_nets -detailed_route -file $wire_file
set wire 0.0
set measured 0
set channel [open $wire_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^drt: (\S+) ([0-9.eE+-]+) } $line -> name length]} {
        set wire [expr {$wire + $length}]
        incr measured
    }
}
close $channel
if {$measured != [llength $tree_nets]} {
    error "routed length of $measured of the tree's [llength $tree_nets] nets"
}

# register arrivals
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no arrival at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] [list $early $late [expr {($early + $late) / 2}]]
    }
    return $found
}
proc summary {found} {
    set count [dict size $found]
    foreach index {0 1 2} {
        set values [lmap value [dict values $found] { lindex $value $index }]
        lappend means [expr {[tcl::mathop::+ {*}$values] / $count}]
    }
    lassign $means early late mean
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $early $late
}

# The arrival properties do not tell clocks apart, so a register that core_clk and another clock both reach can't be
# measured here. The ring node's registers, behind the clock mux, see ring_clk alone in this mode.
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[[sta::sta_to_db_inst $inst] isBlock] || ![carries_core_clk $pin]} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    if {[llength [get_property $pin clocks]] > 1} {
        error "[get_full_name $pin] sees core_clk and another clock"
    }
    lappend registers $pin
}
if {![llength $registers]} {
    error "core_clk reaches no register"
}
set found [arrivals $registers]
lassign [summary $found] mean earliest latest early_mean late_mean

set macro_found {}
if {[dict size $macro_pins]} {
    set macro_found [arrivals [lmap name [dict keys $macro_pins] { get_pins $name }]]
}

puts [format "insertion: %s %s mean %.1f ps from the pin, spread %.1f to %.1f ps, early %.1f and late %.1f ps, %d %s" \
    $level $corner $mean $earliest $latest $early_mean $late_mean [llength $registers] registers]

# tree
set levels [lsort -integer -unique [dict values $sink_levels]]
set histogram {}
foreach depth [dict values $sink_levels] {
    dict incr histogram $depth
}
puts [format "tree levels: %s %s registers at %s cells from the pin (%s)" $level $corner \
    [expr {[llength $levels] > 1 ? "[lindex $levels 0] to [lindex $levels end]" : [lindex $levels 0]}] \
    [join [lmap depth [lsort -integer [dict keys $histogram]] { format "%d: %d" $depth [dict get $histogram $depth] }] \
        ", "]]
set kinds {buffers {} inverters {} gates {} other {}}
foreach cell [lsort [dict keys $tree_cells]] {
    set lib_cell [get_lib_cells -quiet */$cell]
    if {[get_property $lib_cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $lib_cell is_inverter]} {
        set kind inverters
    } elseif {[string match ICG* $cell]} {
        set kind gates
    } else {
        set kind other
    }
    dict lappend kinds $kind "$cell [llength [dict get $tree_cells $cell]]"
}
dict for {kind cells} $kinds {
    set count 0
    foreach entry $cells {
        incr count [lindex $entry 1]
    }
    puts [format "tree cells: %s %s %s %d: %s" $level $corner $kind $count [join $cells ", "]]
}
puts [format "tree wire: %s %s %.1f um on %d nets, %d loads that are neither registers, macros nor tree cells" \
    $level $corner $wire [llength $tree_nets] $other_loads]

# macro clock pins, the banks' at the top
if {[dict size $macro_found]} {
    set mids [lmap value [dict values $macro_found] { lindex $value 2 }]
    set pin_mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set pin_spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    foreach name [lsort -dictionary [dict keys $macro_found]] {
        lassign [dict get $macro_found $name] early late mid
        puts [format "macro pin: %s %s %-28s %6.1f ps (early %.1f, late %.1f), %+5.1f ps from their mean, %d cells" \
            $level $corner $name $mid $early $late [expr {$mid - $pin_mean}] [dict get $macro_pins $name]]
    }
    puts [format "macro pins: %s %s %d pins, mean %.1f ps, %.1f ps between earliest and latest" $level $corner \
        [llength $mids] $pin_mean $pin_spread]
}

# against sign-off's figure
set failed 0
set figures [dict get [json::json2dict [read [open $out/report.json]]] figures]
set key clock_arrival_core_clk_func_${corner}_ns
if {![dict exists $figures $key]} {
    error "$out/report.json has no $key"
}
set signoff_ps [expr {[dict get $figures $key] * 1000}]
set status [expr {abs($mean - $signoff_ps) <= 1.0 ? "PASS" : "FAIL"}]
if {$status eq "FAIL"} {
    set failed 1
}
puts [format "%s sign-off mean: %s %s %.2f ps here, %.2f ps in sign-off (%s), at most 1 ps apart" $status $level \
    $corner $mean $signoff_ps $key]

# release 1.3 targets, at SS
if {[info exists ::env(TARGETS)] && $::env(TARGETS) eq "1" && $corner eq "SS"} {
    set checks [list mean $mean $::env(MEAN_TARGET_PS)]
    if {$level eq "lsq_top"} {
        if {![info exists pin_spread]} {
            error "the tree reaches no bank clock pin"
        }
        lappend checks bank_pins $pin_spread $::env(PIN_SPREAD_TARGET_PS)
    }
    foreach {label measured limit} $checks {
        set status [expr {$measured <= $limit ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} {
            set failed 1
        }
        puts [format "%s insertion target: %s %s %.1f ps, at most %.1f ps" $status $level $label $measured $limit]
    }
}
exit $failed
