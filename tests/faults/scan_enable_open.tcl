# deliberate test bug: the scan enable of one flop of the routed tile is left open, so its chain stops shifting
set database build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb
read_db $database
set block [ord::get_db_block]

# First scan flop by name
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL" } {
    lappend flops [$inst getName]
  }
}
if { [llength $flops] == 0 } {
  puts "scan_enable_open: no scan flop in $database"
  exit 1
}
set flop [lindex [lsort -dictionary $flops] 0]
set enable [[$block findInst $flop] findITerm SE]
puts "scan_enable_open: SE of $flop taken off [[$enable getNet] getName]"
$enable disconnect

# The database is written beside and renamed, so that a linked file keeps its contents
write_db $database.fault
file rename -force $database.fault $database
