# Synthesis of one level, flat, to the gate netlist that the layout starts from
#
# Settings come from the environment (tools.mk sets them):
#   SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMS (NAME=VALUE ...), SYNTH_SDC, SYNTH_SDC_DIR,
#   SYNTH_LIBS (flop library first: it sets the units), SYNTH_LEFS, DONT_USE_CELLS,
#   SYNTH_EFFORT, SYNTH_OUT, THREADS

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting THREADS 8]

# libraries
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use [setting DONT_USE_CELLS]

# Registers stay one for one with the RTL, with the stored value never inverted,
# so that the sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
foreach param [setting SYNTH_PARAMS none] {
    if {$param ne "none"} {
        read_rtl -parameter $param
    }
}
read_rtl -top $top {*}[setting SYNTH_RTL]
foreach sdc [setting SYNTH_SDC] {
    read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname $sdc]] $sdc
}

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
