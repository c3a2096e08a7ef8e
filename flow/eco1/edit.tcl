# ECO 1, netlist edits on the final 1.1 top: CTRL bit 3 and its read-back on the ring node's spares, the
# destination bit and the drain issue gate on a core_clk cluster, the core reset taken off the control word's
# destination, and the used spare flops joined to the scan chains. No cell is added, removed, resized or moved.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

source $::env(FLOW_DIR)/eco1/wires.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters. The ring_clk flops come from the ring node's cluster, whose flops hang on the ring clock mux. The core side
# takes the drain sequencer's cluster, beside the tag registers and 50 um from the drain issue logic's reset input.
set ring_cluster spare_ring_node
set core_cluster spare_drain_seq

# Layers that the ECO must leave as they are. A net whose old wires reach them is never routed again.
set held_layers {M7 M8 M9 V6 V7 V8 V9}

set changed_nets {}
set used_spares {}
set spare_map {}

# lookups

proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc iterm {inst_name pin} {
    set iterm [[inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: no pin $inst_name/$pin"
    }
    return $iterm
}

proc net_of {inst_name pin} {
    set net [[iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: $inst_name/$pin is not connected"
    }
    return $net
}

# the instance that drives a net, checked against the cell the structure below expects
proc driver {net {master_pattern *}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $master_pattern [[$inst getMaster] getName]]} {
                error "eco1: [$net getName] is driven by [[$inst getMaster] getName], not $master_pattern"
            }
            return [$inst getName]
        }
    }
    error "eco1: [$net getName] has no driver"
}

# the first cell of a kind that reads a net, and the net on that cell's output
proc reader {net master_pattern} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match $master_pattern [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
    }
    error "eco1: no $master_pattern reads [$net getName]"
}

proc inverted {net} {
    return [net_of [reader $net INVx*] Y]
}

# edits

proc mark {net} {
    if {$net ne "NULL" && [lsearch -exact $::changed_nets $net] < 0} {
        lappend ::changed_nets $net
    }
}

proc connect {inst_name pin net} {
    set iterm [iterm $inst_name $pin]
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark $net
}

# A used spare: its inputs leave the tie net, and each output gets a net of its own.
proc use_spare {cluster kind index role} {
    set name ${cluster}_${kind}_$index
    set inst [inst $name]
    lappend ::used_spares $name
    lappend ::spare_map [list $name $role]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $::block eco1_[string map {spare_ {}} $name]_[[$iterm getMTerm] getName]]
            $iterm connect $net
            mark $net
        }
    }
    $inst setDoNotTouch 0
    return $name
}

# Inserts a spare flop into a scan chain between a flop and the flop whose scan input it drives, and gives it that
# flop's scan enable.
proc join_chain {spare from_flop} {
    set link [net_of $from_flop QN]
    set next ""
    foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [[$iterm getInst] getName]
        }
    }
    if {$next eq ""} {
        error "eco1: $from_flop drives no scan input"
    }
    connect $spare SI $link
    connect $next SI [net_of $spare QN]
    connect $spare SE [scan_enable_near $spare]
    return $next
}

# whether a net is the port's, through buffers alone
proc from_port {net port} {
    while {[$net getBTerms] eq ""} {
        set source [driver $net]
        if {![string match BUFx* [[[inst $source] getMaster] getName]]} {
            return 0
        }
        set net [net_of $source A]
    }
    return [expr {[$net getName] eq $port}]
}

# The scan enable net with the scan-enable pin nearest a spare, among those whose wires stay off the held layers
proc scan_enable_near {spare} {
    lassign [[inst $spare] getLocation] x y
    set best ""
    set best_distance 0
    foreach flop [$::block getInsts] {
        set pin [$flop findITerm SE]
        if {$pin eq "NULL" || [string match spare_* [$flop getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $distance >= $best_distance} {
            continue
        }
        set net [$pin getNet]
        set wire [$net getWire]
        if {$wire ne "NULL" && [llength [intersect [wire_layers $wire] $::held_layers]]} {
            continue
        }
        if {![from_port $net scan_en]} {
            continue
        }
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco1: no scan enable net for $spare"
    }
    return $best
}

proc intersect {list1 list2} {
    return [lmap item $list1 {expr {[lsearch -exact $list2 $item] >= 0 ? $item : [continue]}}]
}

# the ring side: the registers of CTRL and the handshake's held word, as the synthesized bits 2:0 are built

set control0 {u_ring_node.control[0]$_DFFE_PP_}
set control_mux [driver [net_of $control0 D] AO32x*]
set control_load [net_of $control_mux A1]
set control_keep [net_of $control_mux B2]
set ring_reset_high [net_of $control_mux A2]
set value3 [inverted [net_of {u_ring_node.in_value[3]$_DFFE_PP_} QN]]

set held0 {u_ring_node.u_control_crossing.held_data[0]$_DFFE_PP_}
set held_mux [driver [net_of $held0 D] AO32x*]
set held_sample_or_reset [net_of $held_mux A1]
set held_keep [net_of $held_mux B2]

# control[3]: in reset 0, on a CTRL write in_value[3], else itself
set control3 [use_spare $ring_cluster sdff 1 {u_ring_node.control[3]}]
set control3_value [use_spare $ring_cluster inv4 4 {control[3] from its inverted output}]
set control3_data [use_spare $ring_cluster and2 1 {in_value[3] unless in ring reset}]
set control3_mux [use_spare $ring_cluster ao22 1 {control[3] next state}]
connect $control3_value A [net_of $control3 QN]
connect $control3_data A $ring_reset_high
connect $control3_data B $value3
connect $control3_mux A1 $control_load
connect $control3_mux A2 [net_of $control3_data Y]
connect $control3_mux B1 [net_of $control3_value Y]
connect $control3_mux B2 $control_keep
connect $control3 D [net_of $control3_mux Y]

# held_data[3]: sampled with bits 2:0 when neither request nor acknowledgement is up
set held3 [use_spare $ring_cluster sdff 2 {u_ring_node.u_control_crossing.held_data[3]}]
set held3_value [use_spare $ring_cluster inv2 2 {held_data[3] from its inverted output}]
set held3_sample [use_spare $ring_cluster and2 2 {sample outside ring reset}]
set held3_mux [use_spare $ring_cluster ao22 2 {held_data[3] next state}]
connect $held3_value A [net_of $held3 QN]
connect $held3_sample A $held_sample_or_reset
connect $held3_sample B $ring_reset_high
connect $held3_mux A1 [net_of $held3_sample Y]
connect $held3_mux A2 [net_of $control3_value Y]
connect $held3_mux B1 [net_of $held3_value Y]
connect $held3_mux B2 $held_keep
connect $held3 D [net_of $held3_mux Y]

# Read-back: bit 3 of a response to CTRL is in_value[3] for a write and control[3] for a read. The synthesized bit 3
# of out_value loads the complement of the old response bit, which is zero for CTRL, so that complement is cleared
# where the new bit is set.
set control_write_enable [driver $control_load AO21x*]
set this_node [net_of $control_write_enable A1]
set control_write [driver [net_of $control_write_enable A2] AND3x*]
set is_control [net_of $control_write C]
set command7 [net_of $control_write B]
set command7_low [net_of {u_ring_node.in_command[7]$_DFFE_PP_} QN]
set out3_mux [driver [net_of {u_ring_node.out_value[3]$_DFFE_PP_} D] OAI22x*]
set response3_low [net_of $out3_mux B2]

set read_select [use_spare $ring_cluster aoi22 1 {CTRL bit 3 as read or written, inverted}]
set read_miss [use_spare $ring_cluster nand2 1 {no request for this node at CTRL}]
set read_keep [use_spare $ring_cluster oai21 2 {response bit 3 set}]
set read_clear [use_spare $ring_cluster inv2 1 {response bit 3, inverted}]
connect $read_select A1 [net_of $control3_value Y]
connect $read_select A2 $command7_low
connect $read_select B1 $value3
connect $read_select B2 $command7
connect $read_miss A $this_node
connect $read_miss B $is_control
connect $read_keep A1 [net_of $read_miss Y]
connect $read_keep A2 [net_of $read_select Y]
connect $read_keep B $response3_low
connect $read_clear A [net_of $read_keep Y]
connect $out3_mux B2 [net_of $read_clear Y]

# the core side: the destination register of the control word and its acknowledgement, without the core reset

# whether a net carries the top's first reset register, through buffers and inverters
proc from_core_reset {net} {
    set reset [net_of {rst_q1$_DFF_P_} QN]
    while {$net ne $reset} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [[$iterm getInst] getName]
            }
        }
        if {$source eq "" || ![regexp {^(BUF|INV)x} [[[inst $source] getMaster] getName]]} {
            return 0
        }
        set net [net_of $source A]
    }
    return 1
}

# the pin of a gate whose net carries the core reset; exactly one
proc reset_pin {gate} {
    set pins {}
    foreach iterm [[inst $gate] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_core_reset [$iterm getNet]]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    if {[llength $pins] != 1} {
        error "eco1: $gate has [llength $pins] pins on the core reset"
    }
    return [lindex $pins 0]
}

# a net on another input of the same gate
proc other_input {gate pin} {
    foreach iterm [[inst $gate] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
            return [$iterm getNet]
        }
    }
}

set destination0 {u_ring_node.u_control_crossing.destination_data[0]$_SDFFE_PP0P_}
set destination_mux [driver [net_of $destination0 D] AO32x*]
set destination_load [net_of $destination_mux A1]
set destination_keep [net_of $destination_mux B2]
set load_gate [driver [net_of [driver $destination_load INVx*] A] OR3x*]
set keep_gate [driver $destination_keep OA21x*]
set acknowledge_gate [driver [net_of {u_ring_node.u_control_crossing.acknowledge$_SDFFE_PP0P_} D] NOR2x*]

# The load condition's OR3 and the acknowledgement's NOR2 take a second copy of one of their other inputs in place of
# the reset. The keep condition's reset term becomes the OR3's output, the load condition inverted.
set pin [reset_pin $load_gate]
connect $load_gate $pin [other_input $load_gate $pin]
set pin [reset_pin $acknowledge_gate]
connect $acknowledge_gate $pin [other_input $acknowledge_gate $pin]
connect $keep_gate [reset_pin $keep_gate] [net_of $load_gate Y]

# destination_data[3], and drain_single from it
set destination3 [use_spare $core_cluster sdff 2 {u_ring_node.u_control_crossing.destination_data[3]}]
set drain_single [use_spare $core_cluster inv2 1 {destination_data[3] from its inverted output: drain_single}]
set destination3_mux [use_spare $core_cluster ao22 3 {destination_data[3] next state}]
connect $drain_single A [net_of $destination3 QN]

# The load condition's inverter is a small cell 150 um away, which the extra branch took past the slew limit; the
# keep condition comes from an OA21x2, so the load condition is made again from it beside the register.
set destination3_load [use_spare $core_cluster inv2 3 {destination_data[3] load condition}]
connect $destination3_load A $destination_keep
connect $destination3_mux A1 [net_of $destination3_load Y]
connect $destination3_mux A2 [net_of $held3_value Y]
connect $destination3_mux B1 [net_of $drain_single Y]
connect $destination3_mux B2 $destination_keep
connect $destination3 D [net_of $destination3_mux Y]

# Drain issue. The synthesized issue condition is the inverse of one AO211, which every issue-enabled register reads.
# One of its inputs is an OR2 of the slot and tag terms, whose second input has 143 ps of setup slack on the 1.1 layout
# at SS, against 93 ps through the AO211. "drain_single and single_hold_q" joins that input through an OR2 of the ring
# node's cluster, the one beside its wire. The tag registers lie 150 um from the AO211, and a term taken from them in
# the same cycle missed setup by 230 ps on the router's extraction, so single_hold_q registers "a drain outstanding or
# issued" and only register outputs reach the new input. The reset's own input there would have served too, but its
# net runs on M7, which the ECO holds.
set slot_issue [driver [net_of {u_drain_seq.slot_tail[0]$_SDFF_PP0_} D] OA211x*]
set issue_high [net_of [driver [net_of $slot_issue A1] BUFx*] A]
set issue_low [net_of [driver $issue_high INVx*] A]
set issue_gate [driver $issue_low AO211x*]
set slot_terms [driver [net_of $issue_gate C] OR2x*]
set late_slot_terms [net_of $slot_terms B]

set idle_low [net_of [reader [net_of {u_drain_seq.tag_busy[0]$_SDFFE_PP0P_} QN] AND5x*] Y]
set idle_high [net_of [reader [net_of {u_drain_seq.tag_busy[8]$_SDFFE_PP0P_} QN] AND5x*] Y]

# single_hold_q: drains outstanding or issue, as NAND(no drain outstanding, no issue). The inverted issue condition
# comes from its first buffer, which keeps the new wire off the AO211's own net.
set single_hold [use_spare $core_cluster sdff 3 {u_drain_seq.single_hold_q}]
set idle [use_spare $core_cluster and2 4 {no drain outstanding}]
set single_hold_next [use_spare $core_cluster nand2 3 {single_hold_q next state}]
connect $idle A $idle_low
connect $idle B $idle_high
connect $single_hold_next A [net_of $idle Y]
connect $single_hold_next B [net_of [reader $issue_low BUFx*] Y]
connect $single_hold D [net_of $single_hold_next Y]

# the hold term, and the OR2 that joins it to the slot and tag terms
set issue_hold [use_spare $core_cluster nor2 1 {drain_single and single_hold_q}]
set issue_hold_buffer [use_spare $core_cluster buf4 4 {its drive across to the ring node's cluster}]
set issue_join [use_spare $ring_cluster or2 2 {slot and tag terms, or the hold term: no issue}]
connect $issue_hold A [net_of $destination3 QN]
connect $issue_hold B [net_of $single_hold QN]
connect $issue_hold_buffer A [net_of $issue_hold Y]
connect $issue_join A $late_slot_terms
connect $issue_join B [net_of $issue_hold_buffer Y]
connect $slot_terms B [net_of $issue_join Y]

# Scan. The ring side's two flops go into a chain where it runs through the control word's held bits, on the ring
# clock's leaves; each core side flop goes in beside its nearest scan flop on the same clock leaf.
join_chain $control3 {u_ring_node.u_control_crossing.held_data[2]$_DFFE_PP_}
join_chain $held3 $control3

proc nearest_link {spare} {
    set clock [net_of $spare CLK]
    lassign [[inst $spare] getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm [$clock getITerms] {
        set flop [$iterm getInst]
        if {[string match spare_* [$flop getName]] || [$flop findITerm QN] eq "NULL"} {
            continue
        }
        set drives_scan_input 0
        foreach load [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI" && [net_of [[$load getInst] getName] CLK] eq $clock} {
                set drives_scan_input 1
            }
        }
        if {!$drives_scan_input} {
            continue
        }
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$flop getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no chain link on the clock leaf of $spare"
    }
    return $best
}
join_chain $destination3 [nearest_link $destination3]
join_chain $single_hold [nearest_link $single_hold]

# Every changed net is routed again from scratch, on M2 to M6, so none may have wires on the held layers.
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [wire_layers $wire] {
        if {[lsearch -exact $held_layers $layer] >= 0} {
            error "eco1: [$net getName] has wires on $layer, which the ECO holds"
        }
    }
    odb::dbWire_destroy $wire
}

# A net left with no pin goes.
set removed_nets {}
set kept_nets {}
foreach net $changed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
    } else {
        lappend kept_nets $net
    }
}
set changed_nets $kept_nets

# reports: the spare map and the changed nets
set report [open $::env(OUT_DIR)/spare_map.txt w]
foreach entry $spare_map {
    lassign $entry name role
    lassign [[inst $name] getLocation] x y
    puts $report [format "%-28s %-22s %8.2f %8.2f  %s" $name [[[inst $name] getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $role]
}
close $report
# the used spare flops and the registers they became, for the equivalence check
set report [open $::env(OUT_DIR)/registers.txt w]
foreach entry $spare_map {
    lassign $entry name role
    if {[string match SDF* [[[inst $name] getMaster] getName]]} {
        puts $report "$name $role"
    }
}
close $report
set report [open $::env(OUT_DIR)/changed_nets.txt w]
foreach net [lsort [lmap net $changed_nets {$net getName}]] {
    puts $report $net
}
close $report
puts "eco1: [llength $used_spares] spares used, [llength $changed_nets] nets changed, [llength $removed_nets] removed ($removed_nets)"
puts "eco1: used spares: [lsort $used_spares]"

write_def $::env(OUT_DIR)/1_edit.def
