# Netlist dump for the ECO's cone comparison

read_db $::env(ATKA_DUMP_ODB)
set block [ord::get_db_block]
set stream [open $::env(ATKA_DUMP_OUT) w]

# Write ports, then every instance with its connected pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $stream [list P [$bterm getName] [$bterm getIoType] $net_name]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $stream [list I [$inst getName] [$master getName] [$master getType]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $stream [list T [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]]
  }
}
close $stream
puts "Wrote [llength [$block getInsts]] instances to $::env(ATKA_DUMP_OUT)"
