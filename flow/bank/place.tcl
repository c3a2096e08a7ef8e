# lsq_bank placement: timing-driven global placement, port buffers, repair, legal placement

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design

# spare clusters on a grid over the standard-cell area, clear of the macro halos
source $::env(FLOW_DIR)/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cells_east [expr {min($cells_east, [[$inst getBBox] xMin] - round([lindex $macro_halo 0] * $dbu))}]
    }
}
set clock_net [[$block findBTerm $clock_port] getNet]
lassign $spare_grid columns rows
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {([$core xMin] + ($cells_east - [$core xMin]) * ($column + 0.5) / $columns) / double($dbu)}]
        set y [expr {([$core yMin] + [$core dy] * ($row + 0.5) / $rows) / double($dbu)}]
        insert_spare_cluster c$cluster $x $y $spare_cells $spare_tie $spare_tie_inputs $clock_net
        incr cluster
    }
}

detailed_placement
puts "spares: [fix_spares] clusters fixed"
improve_placement
check_placement -verbose

estimate_parasitics -placement
set stage 2_place
source $::env(FLOW_DIR)/common/report.tcl

source $::env(FLOW_DIR)/common/save.tcl
