# DEF of a stage

read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
puts "def: wrote [file tail $::env(DEF_FILE)] from [file tail $::env(DEF_DB)]"
