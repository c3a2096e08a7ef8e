# lsq_top scan chain ends: rules for the stitching after placement and again after the clock tree

# registers of a chain in shift order, from its scan input port and the port's buffers
proc chain_registers {port} {
    set registers {}
    set net [chain_head_net $port]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            if {$registers eq {}} {
                error "scan: no register behind $port"
            }
            return $registers
        }
        lappend registers $next
        set net [[$next findITerm QN] getNet]
    }
}

# registers clocked from the ring node's clock mux, through the tree's buffers once it stands
proc ring_clock_registers {} {
    set registers {}
    set nets [list [[[[ord::get_db_block] findInst $::ring_clock_mux] findITerm Y] getNet]]
    while {$nets ne {}} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                dict set registers [$inst getName] 1
            }
        }
    }
    return $registers
}

proc scan_out_buffer {chain} {
    set buffer [[ord::get_db_block] findInst "scan_out_buffer_$::scan_out_port\_$chain"]
    if {$buffer eq "NULL"} {
        error "scan: no output buffer for chain $chain"
    }
    return $buffer
}

# The ring node's registers run on ring_clk in the functional mode, where the path from a scan input port to the first
# register of a chain, and from the last one to the scan output port, is timed on core_clk. No chain starts or ends on
# one: the chain's first and last core_clk registers are moved to its ends. A chain that ended on a synchronizer's
# first stage would shift a metastable value out, so the register moved to the end is none of those either. Returns
# the chains' output buffers.
proc order_chain_ends {} {
    set block [ord::get_db_block]
    set ring_registers [ring_clock_registers]
    if {[dict size $ring_registers] == 0} {
        error "scan: no register behind the ring clock mux"
    }

    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set registers [chain_registers "$::scan_in_port\[$chain\]"]
        set moved 0
        foreach inst $registers {
            if {![dict exists $ring_registers [$inst getName]]} {
                break
            }
            incr moved
        }
        if {$moved == 0} {
            continue
        }
        set first [lindex $registers 0]
        set core [lindex $registers $moved]
        set port_net [[$first findITerm SI] getNet]
        set core_input [[$core findITerm SI] getNet]
        set core_output [[$core findITerm QN] getNet]
        set after [lindex $registers [expr {$moved + 1}]]
        [$core findITerm SI] connect $port_net
        [$first findITerm SI] connect $core_output
        if {$after ne ""} {
            [$after findITerm SI] connect $core_input
        } else {
            foreach iterm [$core_output getITerms] {
                if {[[$iterm getInst] getName] eq [[scan_out_buffer $chain] getName]} {
                    $iterm connect $core_input
                }
            }
        }
        puts "scan: chain $chain starts on [$core getName], ahead of $moved ring_clk registers"
    }

    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set registers [chain_registers "$::scan_in_port\[$chain\]"]
        set count [llength $registers]
        set moved 0
        foreach inst [lreverse $registers] {
            if {![dict exists $ring_registers [$inst getName]] && ![string match $::sync_first_stage [$inst getName]]} {
                break
            }
            incr moved
        }
        if {$moved == 0} {
            continue
        }
        set core [lindex $registers [expr {$count - 1 - $moved}]]
        set next [lindex $registers [expr {$count - $moved}]]
        set last [lindex $registers end]
        set core_input [[$core findITerm SI] getNet]
        set core_output [[$core findITerm QN] getNet]
        set last_output [[$last findITerm QN] getNet]
        [$next findITerm SI] connect $core_input
        [$core findITerm SI] connect $last_output
        foreach iterm [[scan_out_buffer $chain] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $core_output
            }
        }
        puts "scan: chain $chain ends on [$core getName], behind $moved ring_clk or first-stage registers"
    }

    set buffers {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set buffer [scan_out_buffer $chain]
        lappend buffers [$buffer getName]
        foreach iterm [$buffer getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal] && [string match $::sync_first_stage [[$source getInst] getName]]} {
                    error "scan: chain $chain ends on [[$source getInst] getName]"
                }
            }
        }
    }
    return $buffers
}
