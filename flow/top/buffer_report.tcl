# lsq_top buffers and inverters that the flow added, by the step that put them in and by net group

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stages in flow order. The database in memory is the last stage read; the earlier ones come
# from the DEF that each stage writes beside its database, since one session holds one database.
set stage_names {1_floorplan 2_1_global_scan 2_place 3_cts 4_route 5_final 6_eco}
set stage_dir [file dirname $::env(IN_DB)]
set last_stage [lsearch -exact $stage_names [file rootname [file tail $::env(IN_DB)]]]
if {$last_stage < 1} {
    error "buffers: $::env(IN_DB) is not a stage database of the top"
}

proc is_buffer {master_name} {
    return [regexp {^(BUF|INV|HB)} $master_name]
}

# first stage of every buffer and inverter
set first_stage [dict create]
for {set index 0} {$index < $last_stage} {incr index} {
    set def [file join $stage_dir [lindex $stage_names $index].def]
    if {![file readable $def]} {
        error "buffers: no $def to compare with"
    }
    set channel [open $def r]
    set inside 0
    set count 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS } $line]
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master] && [is_buffer $master]} {
            regsub -all {\\(.)} $name {\1} name
            if {![dict exists $first_stage $name]} {
                dict set first_stage $name [lindex $stage_names $index]
            }
            incr count
        }
    }
    close $channel
    if {!$inside} {
        error "buffers: $def has no components"
    }
    puts [format "buffers: %-16s %6d buffers and inverters" [lindex $stage_names $index] $count]
}

set buffers {}
foreach inst [$block getInsts] {
    if {[is_buffer [[$inst getMaster] getName]]} {
        set name [$inst getName]
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name [lindex $stage_names $last_stage]
        }
        lappend buffers $inst
    }
}
puts [format "buffers: %-16s %6d buffers and inverters" [lindex $stage_names $last_stage] [llength $buffers]]

proc name_number {name} {
    if {[regexp {^[A-Za-z_]+?_?(\d+)$} $name - number]} {
        return [scan $number %d]
    }
    return -1
}

# Timing-driven global placement buffers nets as repair_design does and names them like setup
# repair's. Its buffers are numbered below the first that buffer_ports or repair_design of the
# placement stage made, since the counter of new names only grows.
set placement_start ""
foreach inst $buffers {
    set name [$inst getName]
    if {[dict get $first_stage $name] eq "2_place" && [regexp {^(input|output|load_slew|max_length|wire)\d+$} $name]} {
        set number [name_number $name]
        if {$placement_start eq "" || $number < $placement_start} {
            set placement_start $number
        }
    }
}

# step
proc buffer_step {inst} {
    set name [$inst getName]
    set stage [dict get $::first_stage $name]
    set where [dict get {1_floorplan floorplan 2_1_global_scan placement 2_place placement 3_cts cts
                         4_route "global route" 5_final "routed" 6_eco "routed"} $stage]
    if {$stage eq "1_floorplan"} {
        return netlist
    }
    switch -regexp -- $name {
        {^clock_(centre|branch_|tap_|delay_)} { return "clock tree" }
        {^clk(buf|load|net)}                 { return "clock tree" }
        {^scan_out_buffer_}                   { return "scan" }
        {^(input|output)\d+$}                 { return "port buffers" }
        {^hold\d+$}                           { return "hold repair, $where" }
        {^(load_slew|max_length|wire)\d+$}    { return "design repair, $where" }
        {^remap\d+$}                          { return "setup repair, $where" }
        {^rebuffer\d+$} {
            if {$stage ne "2_place"} {
                return "setup repair, $where"
            }
            if {$::placement_start eq ""} {
                error "buffers: $name is from placement, which made no port or repair buffer to date it by"
            }
            if {[name_number $name] < $::placement_start} {
                return "design repair, timing-driven placement"
            }
            return "setup repair, placement"
        }
    }
    error "buffers: no step for $name ([[$inst getMaster] getName]), first in $stage"
}

# net groups
set flow_buffers [dict create]
set steps [dict create]
foreach inst $buffers {
    set step [buffer_step $inst]
    dict set steps [$inst getName] $step
    if {$step ne "netlist"} {
        dict set flow_buffers [$inst getName] 1
    }
}

proc added {inst} {
    return [dict exists $::flow_buffers [$inst getName]]
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# driver of the tree that a buffer sits in, behind any added buffers: {port NAME}, {bank PIN} or
# {cell INST PIN net_type}
proc tree_root {inst} {
    while {1} {
        set input [pin_of $inst in]
        if {$input eq "NULL"} {
            error "buffers: [$inst getName] has no input net"
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "buffers: net [$net getName] before [$inst getName] has no driver"
        }
        set source [$driver getInst]
        if {[added $source]} {
            set inst $source
            continue
        }
        if {[[$source getMaster] isBlock]} {
            return [list bank [[$driver getMTerm] getName]]
        }
        return [list cell [$source getName] [[$driver getMTerm] getName] [$net getSigType]]
    }
}

# loads that a buffer reaches through added buffers: {kind name pin net_type} each
proc tree_leaves {inst} {
    set leaves {}
    set pending [list $inst]
    while {$pending ne {}} {
        set pending [lassign $pending current]
        set output [pin_of $current out]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend leaves [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[added $load]} {
                lappend pending $load
            } elseif {[[$load getMaster] isBlock]} {
                lappend leaves [list bank [[$iterm getMTerm] getName]]
            } else {
                lappend leaves [list cell [$load getName] [[$iterm getMTerm] getName] [$net getSigType]]
            }
        }
    }
    return $leaves
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Clock tree synthesis marks the nets that it builds as clock nets, which also covers the
# clock gates' outputs and the ring node's clock mux.
proc is_clock_end {end} {
    lassign $end kind name pin net_type
    switch $kind {
        port { return [expr {$name in $::clock_ports}] }
        bank { return [expr {$name eq $::clock_port}] }
        cell { return [expr {$pin eq "CLK" || $net_type eq "CLOCK"}] }
    }
}

proc is_scan_end {end} {
    lassign $end kind name pin
    switch $kind {
        port { return [string match scan_* $name] }
        bank { return [string match scan_* $name] }
        cell { return [expr {$pin in {SI SE}}] }
    }
}

proc is_drain_end {end} {
    lassign $end kind name
    switch $kind {
        port { return [regexp {^(drn|ack)_} $name] }
        bank { return [regexp {^(drs|drq)_} $name] }
        cell { return [string match u_drain_seq.* $name] }
    }
}

proc buffer_group {inst} {
    set root [tree_root $inst]
    set leaves [tree_leaves $inst]
    if {$leaves eq {}} {
        error "buffers: [$inst getName] drives nothing"
    }
    if {[dict get $::steps [$inst getName]] eq "clock tree" || [is_clock_end $root]} {
        return clock
    }
    foreach end $leaves {
        if {[is_clock_end $end]} {
            return clock
        }
    }

    # A link that reaches functional loads as well is grouped by those.
    set functional [lmap end $leaves {expr {[is_scan_end $end] ? [continue] : $end}}]
    if {[is_scan_end $root] || $functional eq {}} {
        return scan
    }
    foreach end [concat [list $root] $functional] {
        if {[is_drain_end $end]} {
            return drain
        }
    }
    if {[lindex $root 0] eq "bank"} {
        return "result return"
    }
    foreach end $functional {
        if {[lindex $end 0] eq "bank"} {
            return "request broadcast"
        }
    }
    if {[lindex $root 0] eq "port"} {
        return ports
    }
    foreach end $functional {
        if {[lindex $end 0] eq "port"} {
            return ports
        }
    }
    return "top logic"
}

# leakage at the slow corner, the hottest
set leakage_corner ""
foreach corner [sta::corners] {
    if {[$corner name] eq "slow" || $leakage_corner eq ""} {
        set leakage_corner $corner
    }
}

set groups {clock scan "request broadcast" "result return" drain ports "top logic"}
set table [dict create]
set netlist_cells 0
foreach inst $buffers {
    set name [$inst getName]
    set step [dict get $steps $name]
    if {$step eq "netlist"} {
        incr netlist_cells
        continue
    }
    set group [buffer_group $inst]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set leakage [lindex [sta::instance_power [get_cells $name] $leakage_corner] 2]
    if {$leakage eq ""} {
        error "buffers: no leakage for $name"
    }
    foreach key [list [list $step $group] [list $step total] [list total $group] {total total}] {
        if {![dict exists $table $key]} {
            dict set table $key {0 0.0 0.0}
        }
        lassign [dict get $table $key] count sum_area sum_leakage
        dict set table $key [list [incr count] [expr {$sum_area + $area}] [expr {$sum_leakage + $leakage}]]
    }
}

# table
set step_order {"port buffers" "scan" "clock tree"
                "design repair, timing-driven placement" "design repair, placement" "setup repair, placement"
                "design repair, cts" "setup repair, cts" "hold repair, cts"
                "design repair, global route" "setup repair, global route" "hold repair, global route"
                "design repair, routed" "setup repair, routed" "hold repair, routed"}
foreach key [dict keys $table] {
    if {[lindex $key 0] ni [concat $step_order total]} {
        error "buffers: step [lindex $key 0] has no row"
    }
}
set rows [concat [lmap step $step_order {expr {[dict exists $table [list $step total]] ? $step : [continue]}}] total]
set columns [concat $groups total]
foreach {measure index format unit} {count 0 %d cells  area 1 %.1f um2  leakage 2 %.2f nW} {
    puts ""
    puts "buffers: $measure ($unit) by step and net group, [file tail $::env(IN_DB)]"
    set line [format "%-40s" step]
    foreach column $columns {
        append line [format " %11s" [string range $column 0 10]]
    }
    puts $line
    foreach row $rows {
        set line [format "%-40s" $row]
        foreach column $columns {
            set value 0
            if {[dict exists $table [list $row $column]]} {
                set value [lindex [dict get $table [list $row $column]] $index]
            }
            if {$measure eq "leakage"} {
                set value [expr {$value * 1e9}]
            }
            append line [format " %11s" [format $format $value]]
        }
        puts $line
    }
}
puts ""
puts "buffers: [lindex [dict get $table {total total}] 0] added by the flow, $netlist_cells from the netlist"
