# Early branch: registers clocked straight from the clock pin through a chain of buffers

set block [ord::get_db_block]
set db [ord::get_db]
set branch_master [$db findMaster $early_branch_buffer]
set branch_net [[$block findBTerm $early_branch_root] getNet]

# The branch wires keep three times the spacing, which cuts their coupling
# to the buses beside them on M7. The router keeps no wider rule on these
# layers, since their cuts would have to be as wide as the metal.
create_ndr -name early_branch -spacing *3

set index 0
foreach point $early_branch_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $branch_master early_branch_$index]
  place_at_site $buffer $x $y PLACED
  [$buffer findITerm A] connect $branch_net
  set branch_net [odb::dbNet_create $block early_branch_clock_$index]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  assign_ndr -ndr early_branch -net [$branch_net getName]
  incr index
}

foreach name $early_branch_registers {
  [[$block findInst $name] findITerm CLK] connect $branch_net
}
