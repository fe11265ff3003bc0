# DEF of a stage's database, for the layout pictures
read_db $::env(DATABASE)
write_def $::env(DEF_FILE)
