# lsq_top: first global placement, the top's own scan chains stitched by location, pins fixed again from the footprint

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

# No chain starts or ends on a ring_clk register, nor ends on a synchronizer's first stage.
source $::env(FLOW_DIR)/top/scan_order.tcl
set scan_out_buffers [order_chain_ends]
set_dont_touch [get_cells $scan_out_buffers]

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
