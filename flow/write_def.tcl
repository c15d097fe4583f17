# DEF of a database, for the checks that read the placed design
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
