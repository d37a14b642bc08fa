# deliberate test bug: the buffer that drives u_tile_4's clock pin on the routed top is swapped to a weak hold buffer, so that tile 4 clocks late against tiles 3 and 5
set database build/dvt_top/results/asap7/dvt_top/eco/6_final.odb
set stamp [file mtime $database]
read_db $database
set block [ord::get_db_block]

set tile [$block findInst u_tile_4]
if { $tile eq "NULL" } {
  puts "tile_clock_late: no u_tile_4 in $database"
  exit 1
}
set pin [$tile findITerm clk]
set driver [expr { $pin eq "NULL" || [$pin getNet] eq "NULL" ? "NULL" : [[$pin getNet] getFirstOutput] }]
if { $driver eq "NULL" } {
  puts "tile_clock_late: nothing drives the clock pin of u_tile_4"
  exit 1
}
set buffer [$driver getInst]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "tile_clock_late: [$buffer getName] at u_tile_4/clk from [[$buffer getMaster] getName] to [$weak getName]"
if { ![$buffer swapMaster $weak] } {
  exit 1
}

# The database is written beside and renamed, so that a linked file keeps its contents
write_db $database.fault
file rename -force $database.fault $database

# The swap moves no wire, so the database keeps its time and the check keeps
# reading the routed SPEF. Its own extraction would move the figures by itself.
file mtime $database $stamp
