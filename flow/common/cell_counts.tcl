#!/usr/bin/env tclsh
# Cell counts of a netlist or DEF: total, flops, buffers, inverters, macros, and cells by threshold voltage
#
#   tclsh flow/common/cell_counts.tcl FILE

source [file join [file dirname [info script]] netlist.tcl]

if {$argc != 1} {
    puts stderr "cell_counts: one netlist or DEF"
    exit 2
}
set path [lindex $argv 0]
if {[catch {file_instances $path} instances] || $instances eq {}} {
    puts stderr "cell_counts: nothing read from $path"
    exit 1
}

set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 physical 0]
set vt [dict create RVT 0 LVT 0 SLVT 0]
foreach pair $instances {
    set master [lindex $pair 1]
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$} $master - cell flavour]} {
        dict incr counts macros
        continue
    }
    # taps, fill and decap carry no logic
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        dict incr counts physical
        continue
    }
    dict incr counts total
    dict incr vt [dict get {R RVT L LVT SL SLVT SRAM SRAM} $flavour]
    switch -regexp -- $cell {
        {^(DFF|SDF)} { dict incr counts flops }
        {^ICG}       { dict incr counts clock_gates }
        {^(BUF|HB)}  { dict incr counts buffers }
        {^(INV|CKINV)} { dict incr counts inverters }
    }
}

set total [dict get $counts total]
puts "file        $path"
dict for {name value} $counts {
    puts [format "%-11s %d" $name $value]
}
dict for {name value} $vt {
    puts [format "%-11s %d (%.1f%%)" $name $value [expr {$total ? 100.0 * $value / $total : 0}]]
}
