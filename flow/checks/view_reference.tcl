# Arrival at each port budget's reference pin, in a session set up as sign-off's timing of the level

# sign-off's libraries, layout, parasitics and constraints of this mode and corner
set setup_lines {}
set channel [open $::env(SIGNOFF_TIMING)/sta.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
        lappend setup_lines $line
    }
}
close $channel
if {[llength $setup_lines] != 6} {
    error "reference: $::env(SIGNOFF_TIMING)/sta.tcl does not name the libraries, layout, parasitics and constraints"
}
namespace eval ::so {}
foreach line $setup_lines {
    eval $line
}

# The kit's libraries hold timing groups on output pins, which the timer warns about at every read.
suppress_message STA 1212
foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb

proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
read_parasitics

# constraints as sign-off reads them, with the tree built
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
read_parasitics

# late and early arrival of the rising clock at each reference pin, then the worst slack of every data port
if {![array exists ::clock_arrival::chosen]} {
    error "reference: the constraints chose no reference pin"
}
set channel [open $::env(REFERENCE_FILE) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $channel [list reference $clock [get_full_name $pin] $late $early]
    puts [format "reference: %s at %s, late %.2f ps, early %.2f ps" $clock [get_full_name $pin] $late $early]
}
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    set kind [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    foreach {check side} {setup max hold min} {
        set values {}
        foreach edge {rise fall} {
            set value [get_property $port slack_${side}_$edge]
            if {$value ne "" && [string is double $value] && abs($value) < 1e9} {
                lappend values $value
            }
        }
        if {[llength $values]} {
            puts $channel [list port [get_full_name $port] "$kind $check" [tcl::mathfunc::min {*}$values]]
            incr count
        }
    }
}
close $channel
puts "reference: $count port slacks"

