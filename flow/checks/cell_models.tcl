# Behavioural models of the kit's cells at every threshold voltage the flow uses
#
#   tclsh cell_models.tcl KIT_VERILOG_DIR OUT_FILE
#
# The kit ships models for RVT cells only. LVT and SLVT cells share their function,
# so their models are copies under the other suffixes. Flip-flop outputs get 10 ps:
# in a simulation without delays a flop behind a deeper clock buffer chain could
# otherwise take its neighbour's new value.

lassign $argv kit_dir out_file

set primitives {}
set modules {}
foreach path [lsort [glob -directory $kit_dir asap7sc7p5t_*_RVT_*.v]] {
    set channel [open $path r]
    set block {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(module|primitive)\s+(\w+)} $line - kind name]} {
            set block [list $line]
            continue
        }
        if {$block eq {}} {
            continue
        }
        lappend block $line
        if {[regexp {^\s*endprimitive} $line] && ![dict exists $primitives $name]} {
            dict set primitives $name [join $block \n]
        }
        if {[regexp {^\s*endmodule} $line]} {
            lappend modules $name [join $block \n]
        }
        if {[regexp {^\s*end(module|primitive)} $line]} {
            set block {}
        }
    }
    close $channel
}
if {[llength $modules] == 0} {
    error "no cell models in $kit_dir"
}

set channel [open $out_file w]
puts $channel "// Written by flow/checks/cell_models.tcl from the kit's RVT cell models"
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives {
    puts $channel "\n$block"
}
foreach vt {R L SL} {
    foreach {name block} $modules {
        set block [regsub -all {_ASAP7_75t_R\M} $block "_ASAP7_75t_$vt"]
        if {[regexp {^(DFF|SDF)} $name]} {
            set block [regsub -all {\n(\s*)buf \((QN?),} $block "\n\\1buf #(0.01) (\\2,"]
        }
        puts $channel "\n`celldefine\n$block\n`endcelldefine"
    }
}
close $channel
puts "cell models: [expr {[llength $modules] / 2}] cells, each at 3 threshold voltages, in $out_file"
