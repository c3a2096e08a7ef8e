# lsq_top: first global placement, the top's own scan chains stitched by location, pins placed again

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/top/port_regions.tcl

global_placement -skip_io -density $place_density

# The top's flops lie in the spine, so the chains turn in bands of a quarter of its height.
set lengths [stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_out_buffer [expr {$spine_height / 4.0}]]
puts "scan: chain lengths $lengths"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
    error "scan: chain lengths $shortest to $longest differ by more than 10%"
}

# The ring node's registers run on ring_clk in the functional mode, where the path from a
# scan input port to the first register of a chain is timed on core_clk. No chain starts
# on one: the chain's first core_clk register is moved to its front.
set ring_clock_net [[[$block findInst $ring_clock_mux] findITerm Y] getNet]
proc chain_registers {port} {
    set registers {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $registers
        }
        lappend registers $next
        set net [[$next findITerm QN] getNet]
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set registers [chain_registers "$scan_in_port\[$chain\]"]
    set moved 0
    foreach inst $registers {
        if {[[$inst findITerm CLK] getNet] ne $ring_clock_net} {
            break
        }
        incr moved
    }
    if {$moved == 0} {
        continue
    }
    set first [lindex $registers 0]
    set core [lindex $registers $moved]
    set before [lindex $registers [expr {$moved - 1}]]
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
            if {[[$iterm getInst] getName] eq "scan_out_buffer_${scan_out_port}_$chain"} {
                $iterm connect $core_input
            }
        }
    }
    puts "scan: chain $chain starts on [$core getName], ahead of $moved ring_clk registers"
}

# Nor does a chain end on one, since the scan output port is timed on core_clk and that path
# would cross from ring_clk in the functional mode: the chain's last core_clk register is moved
# to its end.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set registers [chain_registers "$scan_in_port\[$chain\]"]
    set count [llength $registers]
    set moved 0
    foreach inst [lreverse $registers] {
        if {[[$inst findITerm CLK] getNet] ne $ring_clock_net} {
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
    set buffer [$block findInst "scan_out_buffer_${scan_out_port}_$chain"]
    [$next findITerm SI] connect $core_input
    [$core findITerm SI] connect $last_output
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $core_output
        }
    }
    puts "scan: chain $chain ends on [$core getName], behind $moved ring_clk registers"
}

# A chain that ended on a synchronizer's first stage would shift a metastable value out.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_${scan_out_port}_$chain"]
    foreach iterm [$buffer getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal] && [string match $sync_first_stage [[$source getInst] getName]]} {
                error "scan: chain $chain ends on [[$source getInst] getName]"
            }
        }
    }
}

# banks' chains pass through the top from port to port
set bank_chains 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match "$scan_in_port\\\[*" [[$iterm getMTerm] getName]]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
                error "scan: [$inst getName]/[[$iterm getMTerm] getName] is not wired to a port"
            }
            incr bank_chains
        }
    }
}
puts "scan: $bank_chains bank chains wired to ports"

source $::env(FLOW_DIR)/top/pins.tcl

source $::env(FLOW_DIR)/common/save.tcl
