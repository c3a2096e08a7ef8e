# lsq_top clock tree: core_clk down the middle channel to the spine's centre, a balanced trunk
# to one tap per bank column, register trees below the taps, then repair at both corners

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# nearest site origin on the rows, in microns, so that fixed trunk cells stand legally
proc legal_point {x y} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set width [$site getWidth]
    set height [$site getHeight]
    set legal_x [expr {$row_x + round(($x * $::dbu - $row_x) / double($width)) * $width}]
    set legal_y [expr {$row_y + round(($y * $::dbu - $row_y) / double($height)) * $height}]
    return [list [microns $legal_x] [microns $legal_y]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock inputs of cells on a net, the sinks that the trunk hands on
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# banks by column, west to east
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $bank_pattern [$inst getName]]} {
        lappend banks [list $inst [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
    }
}
set banks [lsort -integer -index 1 $banks]
set columns {}
foreach entry $banks {
    lassign $entry inst x
    if {$columns eq {} || abs($x - [lindex $columns end 0]) > [[$inst getBBox] dx] / 2} {
        lappend columns [list $x {}]
    }
    lset columns end 1 [concat [lindex $columns end 1] [list $inst]]
}
if {[llength $columns] != $bank_columns} {
    error "cts: [llength $columns] bank columns, $bank_columns expected"
}

set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach entry $banks {
    set box [[lindex $entry 0] getBBox]
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set trunk_y [microns [expr {($spine_bottom + $spine_top) / 2}]]
set middle_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set clock_net [[$block findBTerm $clock_port] getNet]

# trunk: a root at the North pin, repeaters down the middle channel to a centre buffer at the
# spine's centre, one branch buffer for each half of the die, and a tap buffer at each bank
# column. Each is inserted on the clock port's net, so the last one inserted drives the others.
set centre [insert_buffer -net [$clock_net getName] -buffer_cell $trunk_buffer \
    -location [legal_point $middle_x $trunk_y] -buffer_name clock_centre -net_name clock_centre]
set centre_net [[$centre findITerm Y] getNet]
set pin_y [microns [[[$block findBTerm $clock_port] getBBox] yMin]]
for {set index $trunk_repeaters} {$index > 0} {incr index -1} {
    set y [expr {$trunk_y + ($pin_y - $trunk_y) * $index / ($trunk_repeaters + 1.0)}]
    insert_buffer -net [$clock_net getName] -buffer_cell $trunk_buffer -location [legal_point $middle_x $y] \
        -buffer_name clock_trunk_$index -net_name clock_trunk_$index
}
insert_buffer -net [$clock_net getName] -buffer_cell $trunk_buffer \
    -location [legal_point $middle_x [expr {$pin_y - $trunk_root_offset}]] -buffer_name clock_root -net_name clock_root

set taps {}
set tap_nets {}
set half [expr {$bank_columns / 2}]
foreach side {west east} first [list 0 $half] {
    set column_xs [lmap column [lrange $columns $first [expr {$first + $half - 1}]] {microns [lindex $column 0]}]
    set branch_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]
    set loads {}
    foreach iterm [net_sinks $centre_net] {
        lassign [$iterm getAvgXY] - x y
        if {($side eq "west") == ([microns $x] < $middle_x)} {
            lappend loads [pin_name $iterm]
        }
    }
    set branch [insert_buffer -load_pins $loads -buffer_cell $trunk_buffer \
        -location [legal_point $branch_x $trunk_y] -buffer_name clock_branch_$side -net_name clock_branch_$side]
    set branch_net [[$branch findITerm Y] getNet]

    for {set index 0} {$index < $half} {incr index} {
        set column [expr {$first + $index}]
        set tap_x [lindex $column_xs $index]
        set loads {}
        foreach iterm [net_sinks $branch_net] {
            if {[$iterm getInst] eq $branch} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            set nearest 0
            for {set other 1} {$other < $half} {incr other} {
                if {abs([microns $x] - [lindex $column_xs $other]) < abs([microns $x] - [lindex $column_xs $nearest])} {
                    set nearest $other
                }
            }
            if {$nearest == $index} {
                lappend loads [pin_name $iterm]
            }
        }
        set tap [insert_buffer -load_pins $loads -buffer_cell $trunk_buffer \
            -location [legal_point $tap_x $trunk_y] -buffer_name clock_tap_$column -net_name clock_tap_$column]
        lappend taps $tap
        lappend tap_nets [[$tap findITerm Y] getNet]
    }
}

set trunk_nets [list $clock_net $centre_net]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk_|branch_)} [$inst getName]]} {
        lappend trunk_nets [[$inst findITerm Y] getNet]
    }
}
foreach net $trunk_nets {
    puts "cts: trunk net [$net getName], [llength [net_sinks $net]] loads"
}

# Trunk cells stay where they were put, and the trunk routes on its layers with double
# width and spacing.
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk_|centre|branch_|tap_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [$net getName]
}

# Trees behind the clock gates and the ring node's tree come first, so that the trees below
# the taps are balanced against the time behind the gates. The tap trees also take the
# banks' clock pins, at the bank's longest insertion delay ahead of the registers.
# Most of the top's gates hold three registers each, which the gate drives itself, since a
# buffer there would only add delay and power.
source $::env(FLOW_DIR)/common/clock_gates.tcl
set gated_nets [place_clock_gates $gate_cell $small_gate_cell $gate_direct_fanout]
puts "cts: [llength $gated_nets] clock gates with trees below, the others drive their registers"
detailed_placement
set ring_net [[[$block findInst $ring_clock_mux] findITerm Y] getNet]
puts "cts: [llength $tap_nets] taps, [llength $gated_nets] gated nets, ring node net [$ring_net getName]"

set_wire_rc -clock -layer $cts_wire_layer
set tree_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -no_inverters \
    -sink_clustering_size $cts_leaf_fanout -sink_clustering_max_diameter $cts_leaf_diameter -max_slew $cts_max_slew]
clock_tree_synthesis -clk_nets [lmap net [concat $gated_nets [list $ring_net]] {$net getName}] {*}$tree_options

# The tap trees reach the registers alone. The bank pins come off their tap while the trees are
# built and go back on after, so that each tap drives its two bank pins by equal stubs.
set bank_pins {}
foreach net $tap_nets {
    foreach iterm [net_sinks $net] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            lappend bank_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$tree_options
foreach entry $bank_pins {
    lassign $entry iterm net
    $iterm connect $net
}
puts "cts: [bypass_gate_roots $gate_large_cell] buffers behind clock gates removed"
detailed_placement
puts "cts: [swap_leaf_buffers $leaf_threshold] leaf buffers moved to $leaf_threshold"

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set stage 3_0_tree
source $::env(FLOW_DIR)/top/clock_report.tcl

# One delay buffer in front of every register tree below a tap, placed beside the tap
proc delay_registers {tap} {
    set loads {}
    foreach iterm [net_sinks [[$tap findITerm Y] getNet]] {
        if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
            lappend loads [pin_name $iterm]
        }
    }
    lassign [$tap getLocation] x y
    set name "clock_delay_[incr ::clock_delays]"
    insert_buffer -load_pins $loads -buffer_cell $::clock_delay_buffer \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
    estimate_parasitics -placement
}

# One delay buffer in front of a clock pin, placed at the pin
proc delay_clock_pin {pin} {
    set iterm [[ord::get_db_block] findITerm $pin]
    lassign [$iterm getAvgXY] - x y
    set name "clock_delay_[incr ::clock_delays]"
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::clock_delay_buffer \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name]
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
}
set clock_delays 0

proc tap_mean {tap} {
    return [lindex [arrival_summary [lindex [tap_sinks $tap] 0] slow] 1]
}

# The alignment below compares arrivals with the bank view's delays, which carry no derate.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set slow_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *lsq_bank_slow.lib] 0]

# mean clock arrival at the registers of a tap's banks
proc bank_mean {tap} {
    set arrivals {}
    foreach pin [lindex [tap_sinks $tap] 1] {
        set slew [get_property -object_type pin [get_pins $pin] slew_max_rise]
        lappend arrivals [expr {[pin_arrival $pin slow] + [bank_insertion $::slow_lib $slew]}]
    }
    return [expr {[tcl::mathfunc::max {*}$arrivals]}]
}

# A tap whose banks' registers come later than its own gets delay buffers in front of its
# register trees, so that both sides of a path between the top and a bank see the same mean.
# The aim is the routed trees: routing made the register trees later than their placed estimate
# by the allowance, while the trunk's wires were estimated within a few ps.
foreach tap $taps {
    for {set step 0} {$step < $clock_delay_steps} {incr step} {
        set late [expr {[bank_mean $tap] - $register_routing_allowance - [tap_mean $tap]}]
        if {$late < $clock_tolerance} {
            break
        }
        delay_registers $tap
    }
    puts [format "cts: %s registers %.1f ps ahead of its banks' after %d delay buffers" [$tap getName] $late $step]
}

read_constraints

# Repairs leave the trunk, the delay buffers and their nets as they are. Left free, a design
# repair on global routes put slew buffers into the trunk, whose east half then came 27 ps
# late and its taps 50 ps late.
set_dont_touch [get_nets [$clock_net getName]]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk_|centre|branch_|tap_|delay_)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}
detailed_placement

# Chains stitched by place alone crossed from one clock tree to another at every second link, and each such link
# took hold buffers for the skew between the trees. They are stitched again leaf by leaf, with their ends as before.
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/scan_order.tcl
set scan_out_buffers [get_cells scan_out_buffer_*]
unset_dont_touch $scan_out_buffers
lassign [restitch_scan_chains_by_clock $scan_chains $scan_in_port $scan_out_port [expr {$spine_height / 4.0}]] \
    lengths leaf_changes
order_chain_ends
set_dont_touch $scan_out_buffers
puts "cts: scan chain lengths $lengths, $leaf_changes links between leaves"

estimate_parasitics -placement
report_clock_skew
set stage 3_1_tree
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# In the shift mode the test clock mux gives the ring node core_clk, so its registers' hold
# against the rest of the chain is timed there alone. Hold is repaired under the shift
# constraints as well, and the layout constraints are read again after.
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports {scan_en test_mode}]
read_constraints

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
set stage 3_cts
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl

# the spine rails under the clock buffers get back their stacks at both neighbouring strap pairs
source $::env(FLOW_DIR)/top/rail_feeds.tcl

source $::env(FLOW_DIR)/common/save.tcl
