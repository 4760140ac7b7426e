# DEF of a stage for the layout picture
read_db $::env(INPUT)
write_def $::env(OUTPUT)
