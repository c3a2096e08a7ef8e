# Floorplan and scan targets of one level, read from its placed or routed DEF
#
# Environment: LEVEL (lsq_bank or lsq_top), DEF_FILE, TECH_LEF, SC_LEFS, MACRO_LEFS, SETTINGS (the level's
# flow settings). Prints one line a target and exits 1 if any target fails or cannot be measured.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(SETTINGS)

set level $::env(LEVEL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc report_target {name passed text} {
    global failures
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc um {value} {
    global units
    expr {double($value) / $units}
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]

# cells by kind
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set withdrawn {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *64x64* $name]} {
        lappend withdrawn [$inst getName]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[string match {FILL*} $name] || [string match {DECAP*} $name] || [string match {TAPCELL*} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr logic_cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}

# no withdrawn shape
report_target withdrawn_shape [expr {[llength $withdrawn] == 0}] "[llength $withdrawn] instances of a 64x64 macro"

# SLVT share of cells
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
report_target slvt_share [expr {$logic_cells > 0 && $slvt_share <= 25.0}] \
    [format "%.1f%% of %d cells are SLVT (limit 25%%)" $slvt_share $logic_cells]

# routing layers of the settings
set top_layer [lindex [split $signal_layers -] end]
set wanted_top [expr {$level eq "lsq_bank" ? "M6" : "M7"}]
report_target routing_layers [expr {$top_layer eq $wanted_top}] "signals route up to $top_layer (target $wanted_top)"

# signal wires above the top layer, read from the DEF's regular nets (special nets carry power)
set too_high {}
set top_level [string range $wanted_top 1 end]
set channel [open $::env(DEF_FILE) r]
set in_nets 0
set net ""
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net $name
    }
    foreach {- layer_level} [regexp -all -inline {(?:ROUTED|NEW)\s+M(\d+)} $line] {
        if {$layer_level > $top_level && [lsearch -exact $too_high $net] < 0} {
            lappend too_high $net
        }
    }
}
close $channel
report_target routed_layers [expr {[llength $too_high] == 0}] "[llength $too_high] signal nets with wires above $wanted_top"

# scan chains: follow each chain from its input port through scan flops, buffers and inverters
proc chain_end {net} {
    # a scan input, bank scan input or scan output port on this net
    foreach other [$net getBTerms] {
        if {[string match scan_out* [$other getName]]} {
            return [list port $other]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            return [list flop [$iterm getInst]]
        }
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
            return [list bank $iterm]
        }
    }
    return {}
}

proc chain_step {net depth} {
    # the nearest chain end behind a net, through at most depth buffers and inverters (breadth first)
    set front [list $net]
    set seen [list [$net getName]]
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach current $front {
            set found [chain_end $current]
            if {[llength $found]} {
                return $found
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master]
                                                 || [string match HB* $master] || [string match CKINV* $master])} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $seen [$output getName]] < 0} {
                    lappend seen [$output getName]
                    lappend next $output
                }
            }
        }
        set front $next
    }
    return {}
}

proc chain_length {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return -1
    }
    set net [$bterm getNet]
    set length 0
    while {$length < 100000} {
        set found [chain_step $net 64]
        if {![llength $found]} {
            return -1
        }
        lassign $found kind object
        switch $kind {
            port {
                return $length
            }
            flop {
                incr length
                set net [[$object findITerm QN] getNet]
            }
            bank {
                set pin [[$object getMTerm] getName]
                set net [[[$object getInst] findITerm [string map {scan_in scan_out} $pin]] getNet]
            }
        }
        if {$net eq "NULL"} {
            return -1
        }
    }
    return -1
}

set chains [expr {$level eq "lsq_bank" ? 8 : 4}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [chain_length "scan_in\[$chain\]"]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report_target scan_chains [expr {$shortest > 0 && $longest <= 1.10 * $shortest}] \
    "$chains chains of lengths $lengths (within 10% of each other)"

# bank chains through the top
if {$level eq "lsq_top"} {
    set through {}
    for {set chain 4} {$chain < 68} {incr chain} {
        set length [chain_length "scan_in\[$chain\]"]
        if {$length != 0} {
            lappend through $chain
        }
    }
    report_target bank_chains [expr {[llength $through] == 0}] "[llength $through] bank chains not wired port to bank to port"
}

# pins by side and layer
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side west
    set best ""
    foreach {name distance} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set side $name
        }
    }
    return $side
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

if {$level eq "lsq_bank"} {
    set rules [list "*" south [list $pin_layer]]
} else {
    set rules {
        {ld0_* ld1_* st_* sd_* res0_* res1_*} west {M4 M6}
        {snp_* drn_* ack_*} east {M4 M6}
        {rob_* fence_* flush_* core_clk} north {M7}
        {ring_* scan_* test_mode core_rst_n} south {M7}
    }
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    foreach {patterns side layers} $rules {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set found [pin_side $bterm]
        set on [pin_layers $bterm]
        if {$found ne $side || [llength [lsearch -all -inline -not -regexp $on "^([join $layers |])\$"]] > 0} {
            lappend misplaced "$name ($found, $on)"
        }
        break
    }
}
report_target pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin"
report_target pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their side or layer [lrange $misplaced 0 4]"

if {$level eq "lsq_bank"} {
    # utilization of the core by cells and macros
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    report_target utilization [expr {$utilization >= 45.0 && $utilization <= 62.0}] \
        [format "%.1f%% of the core (floorplan at 60%%, placed within 45 to 62%%)" $utilization]

    # macros: three, a column against the east edge, pins facing west
    set off {}
    foreach inst $macros {
        set box [$inst getBBox]
        set gap [um [expr {[$core xMax] - [$box xMax]}]]
        if {[$inst getOrient] ni {R0 MX} || $gap > 3.0} {
            lappend off "[$inst getName] [$inst getOrient] [format %.2f $gap]"
        }
    }
    report_target macros [expr {[llength $macros] == 3 && [llength $off] == 0}] \
        "[llength $macros] macros, [llength $off] not against the east edge facing west $off"

    # a third of M6 kept free
    set m6_free 0.0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            set m6_free [expr {$m6_free + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set m6_share [expr {100.0 * $m6_free / $core_area}]
    report_target m6_reserve [expr {$m6_share >= 33.0}] [format "%.1f%% of the core kept free on M6" $m6_share]
} else {
    # banks: two rows of four, the upper row mirrored, channels of at most 12 um, spine of 44 um
    # the bank's pins lie on its south edge, so the lower row is mirrored to face the spine
    set lower {}
    set upper {}
    set lower_orients {}
    set upper_orients {}
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach inst $macros {
        if {![string match u_bank* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] > $middle} {
            lappend upper [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            lappend upper_orients [$inst getOrient]
        } else {
            lappend lower [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            lappend lower_orients [$inst getOrient]
        }
    }
    set rows_right [expr {[llength $lower] == 4 && [llength $upper] == 4
                          && [lsort -unique $lower_orients] eq "MX" && [lsort -unique $upper_orients] eq "R0"}]
    report_target bank_rows $rows_right \
        "lower row [llength $lower] banks ($lower_orients), upper row [llength $upper] banks ($upper_orients)"
    set widest 0.0
    foreach row [list $lower $upper] {
        set row [lsort -integer -index 0 $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            set gap [um [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
            set widest [expr {max($widest, $gap)}]
        }
    }
    report_target channels [expr {$widest <= 12.0}] [format "widest channel %.2f um (at most 12)" $widest]
    if {[llength $lower] && [llength $upper]} {
        set spine [um [expr {[tcl::mathfunc::min {*}[lmap box $upper {lindex $box 2}]] - [tcl::mathfunc::max {*}[lmap box $lower {lindex $box 3}]]}]]
        report_target spine [expr {abs($spine - 44.0) <= 1.0}] [format "spine %.2f um (44)" $spine]
    }
}

puts "targets: $failures failed"
if {$failures} {
    exit 1
}
