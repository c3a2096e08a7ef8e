# Netlist of a laid-out level, written from its DEF, and the path of each scan chain

foreach lib [expr {[info exists ::env(LIB_FILES)] ? $::env(LIB_FILES) : ""}] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set scan_in_port $::env(SCAN_IN_PORT)
set scan_out_port $::env(SCAN_OUT_PORT)

# The next stop of a chain from a net: a scan flop's SI, a block's scan input or a
# chain output port, reached directly or through buffers and inverters that repair
# may have put on the path. Returns {kind object inverters}, or nothing.
proc next_stop {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            return [list port $bterm 0]
        }
    }
    set stops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
            lappend stops [list flop $inst 0]
        } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match "$::scan_in_port\\\[*" $pin]} {
            lappend stops [list block $iterm 0]
        }
    }
    if {[llength $stops] > 1} {
        error "[$net getName] feeds [llength $stops] scan inputs"
    }
    if {[llength $stops] == 1} {
        return [lindex $stops 0]
    }
    if {$depth >= 64} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] - kind]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set stop [next_stop [$output getNet] [expr {$depth + 1}]]
                if {$stop ne {}} {
                    lset stop 2 [expr {[lindex $stop 2] + [string match *INV $kind]}]
                    return $stop
                }
            }
        }
    }
    return {}
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# chains, by their input port. Spare flops stay off the chains and are counted apart, unless the level's settings
# list them as used by an ECO.
proc used_spares {settings} {
    source $settings
    if {[info exists spare_used]} {
        return $spare_used
    }
    return {}
}
set spare_used {}
if {[info exists ::env(SETTINGS)]} {
    set spare_used [used_spares $::env(SETTINGS)]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $spare_used} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set chain_lines [list "scan_flops $scan_flops" "spare_flops $spare_flops"]
set chain_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] - chain]} {
        dict set chain_inputs $chain $bterm
    }
}
set chained 0
foreach chain [lsort -integer [dict keys $chain_inputs]] {
    set bterm [dict get $chain_inputs $chain]
    set net [$bterm getNet]
    set flops 0
    set inverters 0
    set blocks {}
    set result "broken at [$bterm getName]"
    while {$net ne "NULL"} {
        set stop [next_stop $net 0]
        if {$stop eq {}} {
            set result "broken at net [$net getName]"
            break
        }
        lassign $stop kind object inverted
        incr inverters $inverted
        if {$kind eq "port"} {
            set result "end [$object getName]"
            break
        }
        if {$kind eq "flop"} {
            incr flops
            if {$flops > $scan_flops} {
                set result "loops"
                break
            }
            set net [output_net $object QN]
            if {$net eq "NULL"} {
                set result "broken at [$object getName]/QN"
            }
            continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin - index
        lappend blocks [list [$inst getName] $index]
        set net [output_net $inst "$scan_out_port\[$index\]"]
        if {$net eq "NULL"} {
            set result "broken at [$inst getName]/$scan_out_port\[$index\]"
        }
    }
    incr chained $flops
    lappend chain_lines "chain $chain flops $flops inverters $inverters blocks [list $blocks] $result"
}
lappend chain_lines "chained $chained"
set channel [open $::env(CHAINS_OUT) w]
puts $channel [join $chain_lines \n]
close $channel
puts "chains: [llength $chain_lines] lines in $::env(CHAINS_OUT), $chained of $scan_flops scan flops chained,\
    $spare_flops spare flops"

# fill, decap and tap cells carry no logic
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical $inst
    }
}
foreach inst $physical {
    odb::dbInst_destroy $inst
}
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT), [llength [$block getInsts]] cells, [llength $physical] physical cells left out"
