# deliberate test bug: the buffer that drives tile 0's clock pin on the routed top is swapped to a weak hold buffer, so tile 0 clocks late
set database build/dvt_top/results/asap7/dvt_top/eco/6_final.odb
set stamp [file mtime $database]
read_db $database
set block [ord::get_db_block]

set pin [[$block findInst u_tile_0] findITerm clk]
set driver [[$pin getNet] getFirstOutput]
if { $driver eq "NULL" } {
  puts "clock_leaf_weakened: nothing drives the clock pin of u_tile_0"
  exit 1
}
set buffer [$driver getInst]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "clock_leaf_weakened: [$buffer getName] from [[$buffer getMaster] getName] to [$weak getName]"
if { ![$buffer swapMaster $weak] } {
  exit 1
}

# The database is written beside and renamed, so that a linked file keeps its contents
write_db $database.fault
file rename -force $database.fault $database

# The swap moves no wire, so the database keeps its time and the check keeps
# reading the routed SPEF. Its own extraction would move the figures by itself.
file mtime $database $stamp
