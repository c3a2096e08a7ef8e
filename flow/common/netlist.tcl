# Instances of structural netlists and DEF files

set netlist_keywords {module endmodule input output inout wire reg logic assign supply0 supply1 tri parameter localparam defparam always initial specify}

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc [list $path]" r]
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    return $text
}

# {instance master} pairs of a structural netlist
proc netlist_instances {text} {
    global netlist_keywords
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text {} text
    set found {}
    foreach {- master name} [regexp -all -inline {(?:^|;|\n)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        if {$master ni $netlist_keywords} {
            lappend found [list $name $master]
        }
    }
    return $found
}

# {instance master} pairs of a DEF's COMPONENTS section, read line by line
proc def_instances {text} {
    set found {}
    set count -1
    set inside 0
    foreach line [split $text \n] {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line - count]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 2
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master]} {
            lappend found [list $name $master]
        }
    }
    if {$inside != 2} {
        error "no complete COMPONENTS section"
    }
    if {[llength $found] != $count} {
        error "COMPONENTS declares $count, [llength $found] read"
    }
    return $found
}

proc file_instances {path} {
    set text [read_text $path]
    if {[regexp {\.def(\.gz)?$} $path]} {
        return [def_instances $text]
    }
    return [netlist_instances $text]
}
