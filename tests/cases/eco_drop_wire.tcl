# The routed ECO layout with the wire of its first repaired net removed
read_db $::env(INPUT_ODB)
set names [open $::env(NETS)]
set name [lindex [split [read $names] \n] 0]
close $names
set net [[ord::get_db_block] findNet $name]
odb::dbWire_destroy [$net getWire]
puts "wire of $name removed"
write_db $::env(OUTPUT_ODB)
