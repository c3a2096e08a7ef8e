# lsq_bank Liberty view of one corner, in a session of its own

foreach lib [concat $::env(CORNER_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(BANK_VIEW_SOURCE)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# A built tree shows as buffers between the clock port and the registers; before it
# the clock stays ideal and the view has no insertion delay.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set direct_sinks [llength [$clock_net getITerms]]
if {$direct_sinks > 16} {
    puts "views: $direct_sinks sinks on the clock port's net, ideal clock"
} else {
    set_propagated_clock [all_clocks]
    puts "views: clock tree found, propagated clock"
}

# A routed bank is timed on the parasitics that sign-off extracts, a placed one on estimates.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {$::env(SPEF_FILE) eq ""} {
        error "views: a routed database needs its sign-off parasitics"
    }
    read_spef $::env(SPEF_FILE)
    puts "views: routed database, parasitics from $::env(SPEF_FILE)"
} else {
    estimate_parasitics -placement
    puts "views: placed database, estimated parasitics"
}

# model as the timer writes it
file mkdir [file dirname $::env(RAW_LIB_FILE)]
write_timing_model -library_name lsq_bank_$::env(CORNER) -cell_name lsq_bank $::env(RAW_LIB_FILE)

# port arcs from the derated timing
source [file dirname [info script]]/arcs.tcl
set measured [measure_ports {core_clk *}]
set shifts [shift_tables $::env(RAW_LIB_FILE) $::env(LIB_FILE) $measured $::env(OUTPUT_LOAD)]
dict for {group values} $shifts {
    puts [format "views: %-12s %4d tables shifted by %+.1f to %+.1f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "views: $::env(CORNER) view written to $::env(LIB_FILE)"

# The view's clock tree paths give only the earliest and latest register, and the earliest is a clock gate well ahead
# of the rest. The top aligns its own registers with the mean of the bank's, so the mean goes beside the view, taken
# without derates at the zero input slew of this session, as the view's first table entry is.
if {$direct_sinks <= 16} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set count 0
    set sum 0.0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e9} {
            continue
        }
        incr count
        set sum [expr {$sum + $arrival}]
    }
    if {$count == 0} {
        error "views: no register clock pin has an arrival"
    }
    set clock_file [file rootname $::env(LIB_FILE)].clock
    set channel [open $clock_file w]
    puts $channel [format "register_mean_ps %.2f" [expr {$sum / $count}]]
    puts $channel "registers $count"
    close $channel
    puts [format "views: mean clock arrival at %d register clock pins %.1f ps, in %s" $count [expr {$sum / $count}] $clock_file]
}

# The parent drives the view's pins, so the level's own port times with sign-off's derates and drivers go beside the
# view, for the harness that sets the arcs at those slews.
foreach command [concat [sdc_commands $::env(LEVEL_SDC_FILES) set_timing_derate] \
    [sdc_commands $::env(LEVEL_SDC_FILES) set_driving_cell]] {
    eval $command
}
write_times $::env(PORTS_FILE) [port_times {core_clk *}]
