# A copy of the final database with the aclk root padding taken out, so that the aclk tree
# arrives about 100 ps ahead of clk at SS.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm aclk] getNet]

set pads {}
foreach inst [$block getInsts] {
  if {[string match aclk_pad_* [$inst getName]]} {
    lappend pads $inst
  }
}
if {[llength $pads] == 0} {
  error "no aclk pad buffers in $::env(INPUT_ODB)"
}

# LOADS OF THE LAST PAD
# The pad whose output reaches something other than a pad feeds the tree.
set tree_net "NULL"
foreach inst $pads {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ni $pads} {
      set tree_net $output
    }
  }
}
foreach iterm [$tree_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  $iterm connect $port_net
}

# PADS AND THEIR NETS
set nets {}
foreach inst $pads {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    lappend nets $output
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  odb::dbNet_destroy $net
}
puts "removed [llength $pads] aclk pad buffers"
write_db $::env(OUTPUT_ODB)
