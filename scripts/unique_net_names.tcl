# Verilog keeps nets and instances of a module in one name space, and the tie net of each spare
# carries its tie cell's name, so netlist readers refuse the written netlist. Such nets get a
# suffix before a netlist or a final database is written.
proc unique_net_names {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      error "unique_net_names: $new_name is taken"
    }
    $net rename $new_name
    incr renamed
  }
  puts "Nets renamed apart from instances: $renamed"
  return $renamed
}
