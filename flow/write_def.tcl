# DEF of a database, for the layout picture
read_db $::env(DB)
write_def $::env(DEF)
