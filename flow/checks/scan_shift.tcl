# Scan shift result of one level against the chains traced in its layout
#
#   tclsh scan_shift.tcl bound CHAINS [BLOCK_CHAINS]
#   tclsh scan_shift.tcl check SIMULATION_LOG CHAINS [BLOCK_CHAINS]
#
# CHAINS is what stitched_netlist.tcl traced in the level. At the top, BLOCK_CHAINS is
# the bank's own trace, which the chains through each bank take in. bound prints the
# number of shifts that the simulation should allow for the longest chain.

set arguments [lassign $argv mode]
if {$mode eq "bound"} {
    lassign $arguments chains_file block_chains_file
} elseif {$mode eq "check"} {
    lassign $arguments log_file chains_file block_chains_file
} else {
    error "usage: scan_shift.tcl bound|check ..."
}

proc read_chains {path} {
    set channel [open $path r]
    set chains {}
    set scan_flops ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^scan_flops (\d+)$} $line - scan_flops]} {
            continue
        }
        if {[regexp {^chain (\d+) flops (\d+) inverters (\d+) blocks \{(.*)\} (.*)$} $line - chain flops inverters blocks end]} {
            dict set chains $chain [dict create flops $flops inverters $inverters blocks $blocks end $end]
        }
    }
    close $channel
    if {$scan_flops eq "" || [dict size $chains] == 0} {
        error "$path holds no chain trace"
    }
    return [list $scan_flops $chains]
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# expected length and inversion of every chain
lassign [read_chains $chains_file] scan_flops chains
set block_flops 0
set block_count 0
if {$block_chains_file ne ""} {
    lassign [read_chains $block_chains_file] block_flops block_chains
}
set expected {}
dict for {chain trace} $chains {
    set flops [dict get $trace flops]
    set inverters [dict get $trace inverters]
    set end [dict get $trace end]
    foreach entry [dict get $trace blocks] {
        lassign $entry instance index
        if {$block_chains_file eq "" || ![dict exists $block_chains $index]} {
            fail "chain $chain passes $instance, whose chain $index is not traced"
            continue
        }
        set inner [dict get $block_chains $index]
        if {![string match "end *" [dict get $inner end]]} {
            fail "chain $chain: $instance chain $index is [dict get $inner end]"
        }
        incr flops [dict get $inner flops]
        incr inverters [dict get $inner inverters]
    }
    if {$end ne "end scan_out\[$chain\]"} {
        fail "chain $chain: layout trace is $end"
    }
    dict set expected $chain [list $flops [expr {($flops + $inverters) % 2}]]
}
if {$block_chains_file ne ""} {
    set block_count [llength [lsort -unique [lmap {chain trace} $chains {
        expr {[dict get $trace blocks] ne {} ? [lindex [dict get $trace blocks] 0 0] : [continue]}}]]]
}
set total_flops [expr {$scan_flops + $block_count * $block_flops}]

# A tenth more than the longest traced chain, so a longer one is still measured.
if {$mode eq "bound"} {
    set longest [tcl::mathfunc::max {*}[lmap {chain want} $expected {lindex $want 0}]]
    puts [expr {$longest + $longest / 10 + 16}]
    exit [expr {$failures > 0}]
}

# measured lengths
set channel [open $log_file r]
set log [read $channel]
close $channel
set measured {}
foreach line [split $log \n] {
    if {[regexp {^chain (\d+) length (\d+) inversion (\d)$} $line - chain length inversion]} {
        dict set measured $chain [list $length $inversion]
    } elseif {[regexp {^chain (\d+) } $line - chain]} {
        fail "simulation: $line"
    }
}
if {![regexp -line {^scan shift: (\d+) chains shifted their pattern$} $log]} {
    fail "simulation did not end with every chain shifted"
}

puts [format "%-6s %8s %9s %8s %9s" chain length inversion traced inversion]
set own_lengths {}
set block_lengths {}
set shifted 0
dict for {chain want} $expected {
    lassign $want want_length want_inversion
    if {![dict exists $measured $chain]} {
        puts [format "%-6s %8s %9s %8d %9d" $chain - - $want_length $want_inversion]
        fail "chain $chain has no measured length"
        continue
    }
    lassign [dict get $measured $chain] length inversion
    puts [format "%-6s %8d %9d %8d %9d" $chain $length $inversion $want_length $want_inversion]
    if {$length != $want_length || $inversion != $want_inversion} {
        fail "chain $chain shifts through $length flops with inversion $inversion, the layout has $want_length and $want_inversion"
    }
    incr shifted $length
    if {[dict get $chains $chain blocks] eq {}} {
        lappend own_lengths $length
    } else {
        lappend block_lengths $length
    }
}

# Every scan flop must sit on exactly one chain.
if {$shifted != $total_flops} {
    fail "chains shift through $shifted flops, the netlist has $total_flops scan flops"
}

# The specification's balance: within 10% at each level.
foreach {group lengths} [list own $own_lengths bank $block_lengths] {
    if {[llength $lengths] == 0} {
        continue
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "$group chains: [llength $lengths], $shortest to $longest flops"
    if {$longest > 1.1 * $shortest} {
        fail "$group chains differ by more than 10%: $shortest to $longest"
    }
}

if {$failures > 0} {
    puts "scan shift: FAIL, $failures problems"
    exit 1
}
puts "scan shift: PASS, [dict size $expected] chains, $shifted scan flops"
