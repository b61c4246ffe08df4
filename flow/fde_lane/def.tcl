# Writes a lane database as DEF, for the tools that can't read the database.

read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
