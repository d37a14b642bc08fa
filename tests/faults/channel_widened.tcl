# deliberate test bug: tiles 4 to 7 of the routed top sit 8 um further east, so the channel between tiles 3 and 4 is 13 um
set database build/dvt_top/results/asap7/dvt_top/eco/6_final.odb
read_db $database
set block [ord::get_db_block]
set shift [expr { 8 * [$block getDbUnitsPerMicron] }]

foreach name {u_tile_4 u_tile_5 u_tile_6 u_tile_7} {
  set tile [$block findInst $name]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr { $x + $shift }] $y
}

# The database is written beside and renamed, so that a linked file keeps its contents
write_db $database.fault
file rename -force $database.fault $database
