# lsq_bank clock tree from the spine-edge clock pin, then setup and hold repair at both corners

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock pins on the clock port's own net come off the tree. Pins behind a clock
# gate stay where they are, and the tree reaches them through their gate.
set clock_net [[$block findBTerm $clock_port] getNet]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq $clock_net} {
            dict lappend macros $inst $pin
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $macros] macros with ungated clock pins"

# clock gates sized for their load and placed at the centre of their registers
source $::env(FLOW_DIR)/common/clock_gates.tcl
puts "cts: [llength [place_clock_gates $gate_cell]] clock gates placed"
detailed_placement

# tree
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew -no_inverters \
    -sink_clustering_size $cts_leaf_fanout -sink_clustering_max_diameter $cts_leaf_diameter -max_slew $cts_max_slew

# The root stays at the clock pin.
set root [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
set pin_box [[$block findBTerm $clock_port] getBBox]
place_on_row $root [$pin_box xMin] [$pin_box yMax]
puts [format "cts: root %s (%s) at the clock pin" [$root getName] [[$root getMaster] getName]]

# Most gates lead into their registers through a single buffer of the tree, which the gate
# can drive past itself.
puts "cts: [bypass_gate_roots $gate_large_cell] buffers behind clock gates removed"
detailed_placement

# Leaves drive most of the tree's load and toggle on every edge, so they take the lower-leakage,
# lower-power threshold. The levels above them stay fast.
puts "cts: [swap_leaf_buffers $leaf_threshold] leaf buffers moved to $leaf_threshold"

# The middle level's nine SLVT buffers took a fifth of the tree's internal power on the first 1.3 bank, and the
# tree's mean arrival has room for their LVT delay under its budget.
puts "cts: [swap_middle_buffers $middle_buffer $middle_threshold] middle buffers moved to $middle_threshold"

# Leaf nets that buffers alone lead back to the clock port, so none behind a clock gate
set leaves {}
set nets [list $clock_net]
while {$nets ne {}} {
    set nets [lassign $nets net]
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven by the net that
# feeds the nearest ungated leaf. Hung on that leaf itself, the macros' long pin wires
# slowed the edges at its registers past the clock slew limit.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {inst pins} $macros {
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] - x y
    set nearest ""
    set nearest_distance 0
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest [$iterm getInst]
                    set nearest_distance $distance
                }
            }
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set suffix [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {[[$inst getBBox] xMin] - round(([lindex $macro_halo 0] + 1.0) * $dbu)}] \
        [expr {$y - $y % $row_height}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %.1f um from the leaf" [$inst getName] [$buffer getName] \
        [$parent getName] [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# scan chains again, leaf by leaf
set band [expr {[[$block getDieArea] dy] / double($dbu) / 16.0}]
lassign [restitch_scan_chains_by_clock $scan_chains $scan_in_port $scan_out_port $band] lengths leaf_changes
puts "cts: scan chain lengths $lengths, $leaf_changes links between leaves"

# port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
set stage 3_1_tree
source $::env(FLOW_DIR)/common/report.tcl

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
set stage 3_cts
source $::env(FLOW_DIR)/common/report.tcl

source $::env(FLOW_DIR)/common/save.tcl
