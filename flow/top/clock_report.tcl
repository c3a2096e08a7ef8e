# lsq_top clock arrivals: the banks' clock pins and the top's registers by column, at each corner,
# against the insertion delay that the bank's view gives

# rise table of a clock tree path arc of the bank's view: {slews delays}
proc bank_insertion_table {lib_file kind} {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text - template values]} {
        error "clock report: no $kind clock tree path in $lib_file"
    }
    set pattern "lu_table_template\\($template\\)\\s*.\\s*variable_1\\s*:\\s*\\w+\\s*;\\s*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text - slews]} {
        error "clock report: no template $template in $lib_file"
    }
    return [list [split $slews ,] [split $values ,]]
}

proc table_value {table slew} {
    lassign $table slews delays
    for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
    set x0 [lindex $slews [expr {$index - 1}]]
    set x1 [lindex $slews $index]
    set y0 [lindex $delays [expr {$index - 1}]]
    set y1 [lindex $delays $index]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# mean clock arrival at the bank's registers: the midpoint of its view's shortest and longest tree path, moved by
# what the mean beside the view lies from that midpoint at zero slew
proc bank_insertion {lib_file slew} {
    set early_table [bank_insertion_table $lib_file min]
    set late_table [bank_insertion_table $lib_file max]
    set clock_file [file rootname $lib_file].clock
    if {![file exists $clock_file]} {
        error "clock report: no mean clock arrival beside $lib_file"
    }
    set channel [open $clock_file r]
    set text [read $channel]
    close $channel
    if {![regexp {register_mean_ps\s+([-0-9.]+)} $text - register_mean]} {
        error "clock report: no register_mean_ps in $clock_file"
    }
    set offset [expr {$register_mean - ([table_value $early_table 0] + [table_value $late_table 0]) / 2.0}]
    return [expr {([table_value $early_table $slew] + [table_value $late_table $slew]) / 2.0 + $offset}]
}

# late rising arrival of core_clk at a pin, or nothing for a pin on another clock
proc pin_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($::clock_port \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text - late]} {
        return $late
    }
    return ""
}

# Registers and bank clock pins below a tap, through the tree's buffers and the clock gates
proc tap_sinks {tap} {
    set registers {}
    set bank_pins {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {$nets ne {}} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK"} {
                lappend bank_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master findMTerm CLK] ne "NULL"} {
                lappend registers "[$inst getName]/CLK"
            }
        }
    }
    return [list $registers $bank_pins]
}

# tap buffers, west to east
proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tap_* [$inst getName]]} {
            lappend taps [list $inst [lindex [$inst getLocation] 0]]
        }
    }
    return [lmap entry [lsort -integer -index 1 $taps] {lindex $entry 0}]
}

# count, mean, earliest and latest arrival of a list of register clock pins
proc arrival_summary {pins corner} {
    set count 0
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [pin_arrival $pin $corner]
        if {$arrival eq ""} {
            continue
        }
        incr count
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $count [expr {$count ? $sum / $count : 0.0}] $low $high]
}

# The view's delays carry no derate, so the arrivals here are taken without one too.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock_report $::env(REPORT_DIR)/${stage}_clock.rpt
set channel [open $clock_report w]
puts $channel [format "%-6s %-4s %-18s %9s %9s %9s %9s %10s %7s %9s %9s" \
    corner tap bank_pin pin_ps slew_ps bank_ps regs_ps aligned_ps regs reg_min reg_max]
foreach corner $corners {
    set lib_file [lindex [lsearch -all -inline [split $::env([string toupper $corner]_LIB_FILES)] *lsq_bank_*.lib] 0]
    set index 0
    foreach tap [clock_taps] {
        lassign [tap_sinks $tap] registers bank_pins
        lassign [arrival_summary $registers $corner] count mean low high
        foreach pin $bank_pins {
            set arrival [pin_arrival $pin $corner]
            set slew [get_property -object_type pin [get_pins $pin] slew_max_rise]
            set insertion [bank_insertion $lib_file $slew]
            puts $channel [format "%-6s %-4d %-18s %9.1f %9.1f %9.1f %9.1f %10.1f %7d %9.1f %9.1f" \
                $corner $index $pin $arrival $slew $insertion $mean [expr {$arrival + $insertion - $mean}] \
                $count $low $high]
        }
        incr index
    }
}
close $channel
read_constraints
puts "clocks: [exec cat $clock_report]"
