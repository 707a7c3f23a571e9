# DEF for the layout picture

read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
puts "wrote $::env(OUTPUT_DEF)"
