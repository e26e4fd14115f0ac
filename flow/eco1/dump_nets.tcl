# Net names of a database

read_db $::env(ATKA_DUMP_ODB)
set stream [open $::env(ATKA_DUMP_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  puts $stream [$net getName]
}
close $stream
