# deliberate test bug: every RVT cell of the routed tile is swapped to its SLVT twin, far over the SLVT share
set database build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb
read_db $database
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regsub {_R$} [[$inst getMaster] getName] {_SL} twin] } {
    set master [$db findMaster $twin]
    if { $master ne "NULL" && [$inst swapMaster $master] } {
      incr swapped
    }
  }
}
puts "tile_slvt_swap: $swapped cells swapped to SLVT"
if { $swapped == 0 } {
  exit 1
}

# The database is written beside and renamed, so that a linked file keeps its contents
write_db $database.fault
file rename -force $database.fault $database
