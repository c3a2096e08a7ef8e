# Sign-off's typical power of one level, split by group
#
# Every instance's power is the timer's on sign-off's own inputs (layout, TT parasitics, port loads, activity and the
# Liberty of its power run), so the groups add up to sign-off's power_mw. The groups:
#   register_files, or banks at the top: all power of the macros, the power that sign-off adds to each (macro_mw of
#       the limits, or a bank's own sign-off power) and the clock-net charge into their clock pins
#   clock_tree: internal power of the cells that drive a clock (buffers, clock gates, the ring clock mux), and the part
#       of their output nets' switching power that charges the wire and the tree cells' own input pins
#   clock_pins: the rest of that switching power, into the flops' clock pins, and the flops' internal power on the
#       clock pin, which is what a flop draws with every other pin held at its duty without transitions
#   registers: the flops' remaining internal power and the switching power of their outputs
#   combinational: internal and switching power of every other cell
#   leakage_RVT, _LVT, _SLVT: leakage of the standard cells by threshold voltage (a macro's stays with the macro)
# A clock net's switching power is shared between tree and sinks in proportion to their capacitance.

package require json

proc figure {file name} {
    set figures [dict get [json::json2dict [read [open $file]]] figures]
    if {![dict exists $figures $name]} {
        error "$file has no figure $name"
    }
    return [dict get $figures $name]
}

set level $::env(LEVEL)
set out $::env(SIGNOFF_DIR)
set report [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ? $::env(REPORT) : "$out/report.json"}]
set signoff_mw [expr {[figure $report power_mw]}]

# sign-off's inputs
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set macro_libs [glob -nocomplain $out/power/macro*.lib]
if {![llength $macro_libs]} {
    error "$out/power holds no macro Liberty"
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $out/power/ports.sdc
namespace eval ::so {}
source $out/activity/activity.tcl
set scene [sta::cmd_scene]

# power that sign-off adds to each macro
set limits [read [open $::env(LIMITS)]]
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_cells} {
        lappend macro_cells [$master getName]
    }
}
set added_mw {}
foreach cell $macro_cells {
    if {[regexp "macro_mw\\.$cell\\s*=\\s*(\[0-9.eE+-\]+)" $limits -> value]} {
        dict set added_mw $cell $value
    } elseif {$cell eq "lsq_bank" && [info exists ::env(BANK_SIGNOFF_DIR)]} {
        dict set added_mw $cell [figure $::env(BANK_SIGNOFF_DIR)/report.json power_mw]
    } else {
        error "no power is known for macro $cell"
    }
}
set macro_group [expr {$level eq "lsq_top" ? "banks" : "register_files"}]

# instance power as sign-off computes it
set power {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set figures [lrange [sta::instance_power $inst $scene] 0 2]
    dict set power [get_full_name $inst] [list [get_property $inst ref_name] {*}$figures]
}

# internal power on the clock pin of each register
set registers {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macro_cells} continue
    dict set clock_pins [get_full_name $pin] 1
    dict set registers [get_full_name $inst] $inst
}
dict for {name inst} $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [dict exists $clock_pins [get_full_name $pin]]} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} {
            error "no activity for [get_full_name $pin]"
        }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    }
}
set clock_pin_internal {}
dict for {name inst} $registers {
    dict set clock_pin_internal $name [lindex [sta::instance_power $inst $scene] 0]
}

# Clock nets come from the functional constraints, read only now because their input drivers would change the slews,
# and so the power, from what sign-off computed. The macro Liberty of sign-off's power run gives the clock-to-output
# arcs as combinational, which would carry the clock on into the logic, so the macros are not timed through.
foreach cell $macro_cells {
    set_disable_timing [get_cells -hierarchical -filter "ref_name == $cell" *]
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]

set kinds {}
set clock_outputs {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] in $macro_cells} {
        dict set kinds $name macro
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
            dict set kinds $name tree
            dict lappend clock_outputs $name $pin
        }
    }
    if {![dict exists $kinds $name] && [dict exists $registers $name]} {
        dict set kinds $name flop
    }
}

# each clock net's sinks and their share of its capacitance
set sink_share {}
set other_loads 0
dict for {name pins} $clock_outputs {
    foreach pin $pins {
        set net [$pin net]
        set total [$net capacitance $scene max]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set owner [get_full_name [$load instance]]
            set kind [expr {[dict exists $kinds $owner] ? [dict get $kinds $owner] : "logic"}]
            if {$kind eq "flop" && [dict exists $clock_pins [get_full_name $load]]} {
                set group clock_pins
            } elseif {$kind eq "macro"} {
                set group $macro_group
            } else {
                if {$kind ne "tree"} {
                    incr other_loads
                }
                continue
            }
            dict lappend sink_share $name [list $group [expr {[[$load liberty_port] capacitance $scene max] / $total}]]
        }
    }
}

# groups
proc add {table key watts} {
    upvar #0 $table sums
    dict set sums $key [expr {[dict get $sums $key] + $watts}]
}
set groups [dict create $macro_group 0.0 clock_tree 0.0 clock_pins 0.0 registers 0.0 combinational 0.0 \
    leakage_RVT 0.0 leakage_LVT 0.0 leakage_SLVT 0.0]
set tree_cells {}
set clock_cells_w 0.0
set macro_leakage_w 0.0
set macro_count 0
set added 0.0
set parts [dict create tree_internal 0.0 tree_switching 0.0 sinks_clock_pins 0.0 sinks_$macro_group 0.0 \
    clock_pin_internal 0.0]
dict for {name figures} $power {
    lassign $figures cell internal switching leakage
    set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "logic"}]
    if {$kind eq "macro"} {
        incr macro_count
        set added [expr {$added + [dict get $added_mw $cell] * 1e-3}]
        add groups $macro_group [expr {$internal + $switching + $leakage}]
        set macro_leakage_w [expr {$macro_leakage_w + $leakage}]
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        error "$name ($cell) has no threshold voltage in its name"
    }
    add groups leakage_[dict get {R RVT L LVT SL SLVT} $flavour] $leakage
    switch $kind {
        flop {
            set clock [dict get $clock_pin_internal $name]
            add groups clock_pins $clock
            add parts clock_pin_internal $clock
            add groups registers [expr {$internal - $clock + $switching}]
        }
        tree {
            dict incr tree_cells $cell
            set clock_cells_w [expr {$clock_cells_w + $internal + $switching + $leakage}]
            set tree $switching
            if {[dict exists $sink_share $name]} {
                foreach share [dict get $sink_share $name] {
                    lassign $share group fraction
                    add groups $group [expr {$switching * $fraction}]
                    add parts sinks_$group [expr {$switching * $fraction}]
                    set tree [expr {$tree - $switching * $fraction}]
                }
            }
            add parts tree_internal $internal
            add parts tree_switching $tree
            add groups clock_tree [expr {$internal + $tree}]
        }
        default {
            add groups combinational [expr {$internal + $switching}]
        }
    }
}
add groups $macro_group $added

# report
set sum 0.0
set table [open $::env(GROUPS_OUT) w]
puts $table [list source [file normalize $out] [file mtime $out/report.json]]
puts $table "group\tpower_mw"
dict for {group watts} $groups {
    set sum [expr {$sum + $watts}]
    puts $table [format "%s\t%.4f" $group [expr {$watts * 1e3}]]
    puts [format "power group: %s %-15s %9.4f mW" $level $group [expr {$watts * 1e3}]]
}
close $table
set sum_mw [expr {$sum * 1e3}]
puts "tree cells: $level [tcl::mathop::+ {*}[dict values $tree_cells]]: [lsort -stride 2 -index 0 $tree_cells]"
puts [format "instances: %s %d flops, %d tree cells, %d macros" $level \
    [llength [lsearch -all [dict values $kinds] flop]] [llength [lsearch -all [dict values $kinds] tree]] $macro_count]
puts [format "clock nets: %s %d loads that are neither sinks nor tree cells, counted with the tree" $level $other_loads]
puts [format "clock parts: %s tree internal %.4f mW, tree wire and pins %.4f mW, flop clock pins %.4f mW, %s" $level \
    [expr {[dict get $parts tree_internal] * 1e3}] [expr {[dict get $parts tree_switching] * 1e3}] \
    [expr {[dict get $parts sinks_clock_pins] * 1e3}] \
    [format "%s clock pins %.4f mW, flops' internal on the clock pin %.4f mW" $macro_group \
        [expr {[dict get $parts sinks_$macro_group] * 1e3}] [expr {[dict get $parts clock_pin_internal] * 1e3}]]]
puts [format "versus sign-off: %s clock_power_mw %.4f, cells on clock nets here %.4f" $level \
    [figure $report clock_power_mw] [expr {$clock_cells_w * 1e3}]]
puts [format "versus sign-off: %s macro_power_mw %.4f, %s here %.4f (of which %.4f added)" $level \
    [figure $report macro_power_mw] $macro_group [expr {[dict get $groups $macro_group] * 1e3}] [expr {$added * 1e3}]]
puts [format "versus sign-off: %s leakage_power_mw %.4f, standard cells here %.4f and macros %.4f" $level \
    [figure $report leakage_power_mw] \
    [expr {([dict get $groups leakage_RVT] + [dict get $groups leakage_LVT] + [dict get $groups leakage_SLVT]) * 1e3}] \
    [expr {$macro_leakage_w * 1e3}]]

# the banks' own split, at the top
if {[info exists ::env(BANK_GROUPS)] && $::env(BANK_GROUPS) ne ""} {
    # The bank's split must be of the same sign-off run as the banks' power here.
    set bank [open $::env(BANK_GROUPS)]
    gets $bank source
    set bank_run $::env(BANK_SIGNOFF_DIR)
    set expected [list source [file normalize $bank_run] [file mtime $bank_run/report.json]]
    if {$source ne $expected} {
        error "$::env(BANK_GROUPS) is the split of $source, not of $expected"
    }
    gets $bank
    set count [llength [get_cells -filter "ref_name == lsq_bank" *]]
    while {[gets $bank line] >= 0} {
        lassign [split $line \t] group value
        puts [format "bank groups: %s %d x %-15s %9.4f mW" $level $count $group [expr {$count * $value}]]
    }
    close $bank
}

set failed 0
set gap [expr {abs($sum_mw - $signoff_mw) / $signoff_mw * 100}]
set status [expr {$gap <= 1.0 ? "PASS" : "FAIL"}]
if {$status eq "FAIL"} {
    set failed 1
}
puts [format "%s power sum: %s groups %.4f mW, sign-off %.4f mW (%s), %.3f%% apart, limit 1%%" $status $level \
    $sum_mw $signoff_mw $report $gap]

# release 1.3 power targets
if {[info exists ::env(TARGETS)] && $::env(TARGETS) eq "1"} {
    foreach {label measured key} [list clock_tree [expr {[dict get $groups clock_tree] * 1e3}] TREE_TARGET_MW \
        power_mw $sum_mw POWER_TARGET_MW] {
        if {![info exists ::env($key)] || $::env($key) eq ""} continue
        set status [expr {$measured <= $::env($key) ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} {
            set failed 1
        }
        puts [format "%s power target: %s %s %.3f mW, at most %.3f mW" $status $level $label $measured $::env($key)]
    }
}
exit $failed
