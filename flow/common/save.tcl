# Database and DEF of a stage

# Repair puts the buffers it adds beside a region's registers into the region's group, and legalizing may then leave
# them across the region's edge. Only the registers need the region, so the buffers leave the group.
set released 0
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $group removeInst $inst
            incr released
        }
    }
}
if {$released > 0} {
    puts "save: $released buffers taken out of the port register groups"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
