# tobol_rdoq: give every instance a name that no net has
#
# insert_buffer appends one number to both the buffer's and the net's name,
# so a buffer and its output net can share a name, which a Verilog netlist
# does not allow. Each such instance gets the suffix _inst. The layout is not
# changed.

read_db $::env(INPUT)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_inst
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "names: $new_name is taken"
  }
  $inst rename $new_name
  puts "names: $name is now $new_name"
  incr renamed
}
puts "names: $renamed instances renamed"
write_db $::env(OUTPUT)
