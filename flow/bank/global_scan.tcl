# lsq_bank: first global placement, scan chains stitched by location, pins fixed again from the footprint

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -skip_io -density $place_density

set band [expr {[[$block getDieArea] dy] / double($dbu) / 16.0}]
set lengths [stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_out_buffer $band]
puts "scan: chain lengths $lengths"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
    error "scan: chain lengths $shortest to $longest differ by more than 10%"
}

source $::env(FLOW_DIR)/bank/pins.tcl

source $::env(FLOW_DIR)/common/save.tcl
