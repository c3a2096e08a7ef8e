# The routed changed nets of the scratch session spliced into the edited DEF, whose other nets keep their wiring
#
#   tclsh flow/eco1/splice.tcl EDITED.def ROUTED.def CHANGED_NETS.txt OUT.def

lassign $argv edited_def routed_def changed_list out_def

set changed {}
set list [open $changed_list]
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name ""
}
close $list

# A net's entry runs from its "- NAME" line to the line that ends with ";".
proc net_entries {def_file keep} {
    set entries {}
    set in [open $def_file]
    set inside 0
    set name ""
    while {[gets $in line] >= 0} {
        if {!$inside} {
            set inside [string match {NETS *} $line]
            continue
        }
        if {[string match {END NETS*} $line]} {
            break
        }
        if {$name eq "" && [regexp {^\s*- (\S+)} $line - candidate] && [dict exists $keep $candidate]} {
            set name $candidate
            set text ""
        }
        if {$name ne ""} {
            append text $line \n
            if {[string match {*;} [string trimright $line]]} {
                dict set entries $name $text
                set name ""
            }
        }
    }
    close $in
    return $entries
}

set routed [net_entries $routed_def $changed]
if {[dict size $routed] != [dict size $changed]} {
    error "splice: [dict size $routed] of [dict size $changed] changed nets found in $routed_def"
}
dict for {name text} $routed {
    if {![string match "*ROUTED*" $text]} {
        error "splice: $name has no wiring in $routed_def"
    }
}

set in [open $edited_def]
set out [open $out_def.part w]
set inside 0
set skipping 0
set spliced 0
while {[gets $in line] >= 0} {
    if {$skipping} {
        if {[string match {*;} [string trimright $line]]} {
            set skipping 0
        }
        continue
    }
    if {!$inside} {
        set inside [string match {NETS *} $line]
    } elseif {[string match {END NETS*} $line]} {
        set inside 0
    } elseif {[regexp {^\s*- (\S+)} $line - name] && [dict exists $routed $name]} {
        puts -nonewline $out [dict get $routed $name]
        incr spliced
        set skipping [expr {![string match {*;} [string trimright $line]]}]
        continue
    }
    puts $out $line
}
close $in
close $out
if {$spliced != [dict size $routed]} {
    error "splice: $spliced of [dict size $routed] nets spliced"
}
file rename -force $out_def.part $out_def
puts "splice: $spliced routed nets into $out_def"
