# Scan-enable tree of one level, or of the whole block flat, in the shift mode at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLIST_FILES) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# parasitics: the level's own nets, then each bank copy's in the flat run
read_spef $::env(SPEF_FILE)
set banks [get_cells -quiet -filter "ref_name == lsq_bank" *]
set flat [expr {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""}]
if {$flat} {
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
    }
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]

# The bank's SDC derates the register files as typical-only views, and the flat run must do the same.
if {$flat} {
    set register_files [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
    set_timing_derate -cell_delay -early 0.90 $register_files
    set_timing_derate -cell_delay -late 1.10 $register_files
}

set run "$::env(RUN) shift $::env(CORNER)"
set port [get_ports -quiet scan_en]
if {![llength $port]} {
    puts "scan enable: FAIL $run: no scan_en port"
    exit 1
}

# tree from the port, one net at a time
set buffers 0
set inverters 0
set depth 0
set largest_fanout 0
set largest_net ""
set enable_pins {}
set block_pins {}
set other_loads {}
set port_net [get_nets -quiet scan_en]
if {![llength $port_net]} {
    puts "scan enable: FAIL $run: no net scan_en on the port"
    exit 1
}
set queue [list [list $port_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $largest_fanout} {
        set largest_fanout [llength $loads]
        set largest_net [get_full_name $net]
    }
    foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        set pin_name [get_property $pin lib_pin_name]

        # a bank copy in the flat run: go on from the pin's own net inside it
        if {[get_property $cell is_hierarchical]} {
            lappend queue [list [get_nets [get_full_name $cell]/$pin_name] $level]
            continue
        }

        set master [get_property $cell ref_name]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            if {[get_property $cell is_inverter]} {
                incr inverters
            } else {
                incr buffers
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}]]
        } elseif {$master eq "lsq_bank"} {
            lappend block_pins $pin
        } elseif {$pin_name eq "SE"} {
            lappend enable_pins $pin
            set depth [expr {max($depth, $level)}]
        } else {
            lappend other_loads "[get_full_name $pin] ($master)"
        }
    }
}

# worst setup and hold of every path from scan_en
set failed 0
set slacks {}
set starts {}
foreach kind {max min} check {setup hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "scan enable: FAIL $run $check: no timed path from scan_en"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    dict set slacks $check $slack
    dict set starts $kind [get_property [lindex [get_property $path points] 0] arrival]
    puts [format "scan enable: worst %s %.1f ps to %s" $check $slack [get_full_name [get_property $path endpoint]]]
}

# insertion from the port to every SE pin, early and late
proc arrival {pin kind} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_${kind}_$edge]
        if {[string is double -strict $time] && abs($time) < 1e9} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$kind {*}$times]
}
set insertion {max -1e30 min 1e30}
set untimed 0
foreach pin $enable_pins {
    foreach kind {max min} {
        set time [arrival $pin $kind]
        if {$time eq "" || ![dict exists $starts $kind]} {
            incr untimed
            break
        }
        set delay [expr {$time - [dict get $starts $kind]}]
        dict set insertion $kind [tcl::mathfunc::$kind [dict get $insertion $kind] $delay]
    }
}

report_checks -from [get_ports scan_en] -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -from [get_ports scan_en] -path_delay min -digits 1 -fields {fanout cap slew}

# tree figures
puts "scan enable: tree $buffers buffers, $inverters inverters, depth $depth, largest fanout $largest_fanout ($largest_net)"
puts "scan enable: [llength $enable_pins] SE pins, [llength $block_pins] bank pins, [llength $other_loads] other loads"
foreach load [lrange $other_loads 0 9] {
    puts "scan enable: other load $load"
}
if {[llength $enable_pins] && $untimed < [llength $enable_pins]} {
    puts [format "scan enable: insertion %.1f to %.1f ps" [dict get $insertion min] [dict get $insertion max]]
}

# verdict
if {![llength $enable_pins] && ![llength $block_pins]} {
    puts "scan enable: FAIL $run: scan_en reaches no SE pin"
    set failed 1
}
if {$untimed} {
    puts "scan enable: FAIL $run: $untimed SE pins have no arrival from scan_en"
    set failed 1
}
dict for {check slack} $slacks {
    if {$slack < 0} {
        puts [format "scan enable: FAIL %s %s %.1f ps" $run $check $slack]
        set failed 1
    }
}
if {!$failed} {
    puts [format "scan enable: PASS %s setup %.1f ps, hold %.1f ps" $run [dict get $slacks setup] [dict get $slacks hold]]
}
exit $failed
