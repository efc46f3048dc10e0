# UNIQUE NET NAMES
# A net that bears the name of an instance cannot be read back from the
# Verilog netlist (yosys and Icarus both stop). Such a net is renamed with a
# suffix; nothing else changes.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new "_"
  }
  $net rename $new
  incr renamed
}
utl::info FLW 997 "Nets renamed apart from instances: $renamed."
