# deliberate test bug: the channel net stream_valid[3] from tile 3 to tile 4 gets 2 pF, as a long detour would, in every top SPEF that check-flat-timing reads
set net {stream_valid\[3\]}
set node_cap 1.0
set spefs [glob -nocomplain build/dvt_top/results/asap7/dvt_top/eco/6_final.spef build/signoff/dvt_top/parasitics/*.spef]
if { [llength $spefs] == 0 } {
  puts "channel_detour: no SPEF of the top"
  exit 1
}

foreach spef $spefs {
  set in [open $spef]
  set out [open $spef.fault w]
  set index ""
  set inside 0
  set changed 0
  while { [gets $in line] >= 0 } {
    if { $index eq "" && [regexp {^(\*[0-9]+) (\S+)$} $line -> code name] && $name eq $net } {
      set index $code
    } elseif { $index ne "" && [regexp {^\*D_NET (\S+) } $line -> code] } {
      set inside [expr { $code eq $index }]
    } elseif { $inside && [regexp {^([0-9]+) (\S+) ([0-9.eE+-]+)$} $line -> number node cap] } {
      # Ground capacitance of one node; couplings have two nodes and stay
      set line "$number $node $node_cap"
      incr changed
    } elseif { $line eq "*END" } {
      set inside 0
    }
    puts $out $line
  }
  close $in
  close $out
  if { $changed == 0 } {
    puts "channel_detour: $net not found in $spef"
    exit 1
  }

  # Written beside and renamed, so that a linked file keeps its contents
  file rename -force $spef.fault $spef
  puts "channel_detour: $changed node capacitances of $net set to $node_cap pF in $spef"
}
