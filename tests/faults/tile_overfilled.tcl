# deliberate test bug: the routed tile gets unplaced buffers worth 4% of its core, as an oversized repair would add
set database build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]

set added_area 0
set wanted [expr { 0.04 * double([$core dx]) * [$core dy] }]
set count 0
while { $added_area < $wanted } {
  odb::dbInst_create $block $master fault_filler_$count
  set added_area [expr { $added_area + double([$master getWidth]) * [$master getHeight] }]
  incr count
}
puts "tile_overfilled: $count buffers added"

# The database is written beside and renamed, so that a linked file keeps its contents
write_db $database.fault
file rename -force $database.fault $database
