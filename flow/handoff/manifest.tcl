# Manifest of one hand-off folder
#
#   tclsh flow/handoff/manifest.tcl DIR LEVEL STAGE NAME=SOURCE ...

lassign $argv folder level stage
set entries [lrange $argv 3 end]

set corners {
    slow    "SS, 0.63 V, 100 C"
    fast    "FF, 0.77 V, 0 C"
    typical "TT, 0.70 V, 25 C"
}

set commit [exec git rev-parse --short HEAD]
set changed [exec git status --porcelain --untracked-files=no]
if {$changed ne ""} {
    set changed_files [lmap line [split $changed \n] {string range $line 3 end}]
    append commit " with local changes to [join $changed_files {, }]"
}

set lines {}
lappend lines "level    $level"
lappend lines "stage    $stage"
lappend lines "commit   $commit"
foreach {corner condition} $corners {
    lappend lines "corner   $corner: $condition, the kit's one RC set; the register files have a typical view only"
}
lappend lines "modes    func, shift"
lappend lines ""
lappend lines [format "%-32s %-32s %s" file md5 source]

set listed {manifest.txt}
foreach entry $entries {
    set name [lindex [split $entry =] 0]
    set source [join [lrange [split $entry =] 1 end] =]
    set path [file join $folder $name]
    if {![file exists $path]} {
        puts stderr "manifest: $path is missing"
        exit 1
    }
    set sum [lindex [exec md5sum $path] 0]
    lassign [split $source ,] from script
    set from [join [split $from +] " and "]
    if {$script ne ""} {
        append from " by [join [split $script +] { and }]"
    }
    lappend lines [format "%-32s %-32s %s" $name $sum $from]
    lappend listed $name
}

# Every file in the folder must be named, so that nothing stale goes out with it.
foreach path [glob -nocomplain -directory $folder -type f *] {
    if {[file tail $path] ni $listed} {
        puts stderr "manifest: $path is in the folder but not in the manifest"
        exit 1
    }
}

set channel [open [file join $folder manifest.txt] w]
puts $channel [join $lines \n]
close $channel
puts "handoff: $folder/manifest.txt, [expr {[llength $listed] - 1}] files, $stage, commit $commit"
