# Database and DEF of a stage

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
