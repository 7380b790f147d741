# A routed layout with a hold buffer between bin_in_data[0]'s pin and its
# port buffer, written as DEF for the route check's negative test

read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set pin_net [[$block findBTerm {bin_in_data[0]}] getNet]
$pin_net setDoNotTouch 0
set port_buffer [[lindex [$pin_net getITerms] 0] getInst]
set input [$port_buffer findITerm A]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold0]
set inner [odb::dbNet_create $block hold0_net]
$input disconnect
$input connect $inner
[$buffer findITerm A] connect $pin_net
[$buffer findITerm Y] connect $inner
$buffer setLocation {*}[$port_buffer getLocation]
$buffer setPlacementStatus PLACED
write_def $::env(SPOILED_DEF)
