# Scan stitch by clock group and location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_prefix [lindex $::env(SCAN_FLOP_SWAP) 1]

proc master_is { master property } {
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  return [expr { $cell ne "" && [get_property $cell $property] }]
}

proc is_tie { inst } {
  return [string match $::env(SCAN_TIE_CELLS) [[$inst getMaster] getName]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Net at the end of the buffers that a scan input port drives
proc chain_head { port } {
  set net [$port getNet]
  while { 1 } {
    set loads [$net getITerms]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![master_is [$inst getMaster] is_buffer] } {
      return $net
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

# Input pin (or the port itself) that the chain's last flop must drive:
# the buffers in front of a scan output port are kept and their tie removed
proc chain_tail { port } {
  set sink [list port $port]
  set net [$port getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 721 "[$port getName] has no driver to replace."
    }
    set inst [$driver getInst]
    if { [is_tie $inst] } {
      [lindex $sink 1] disconnect
      if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      return $sink
    }
    if { ![master_is [$inst getMaster] is_buffer] } {
      utl::error FLW 722 "[$port getName] is driven by [$inst getName], not by a tie: is it stitched already?"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set sink [list pin $iterm]
      }
    }
    set net [[lindex $sink 1] getNet]
  }
}

# Scan flops by clock net: a clock gate's output, or the ungated clock
set groups [dict create]
foreach inst [$block getInsts] {
  if { [string match ${scan_prefix}* [[$inst getMaster] getName]] } {
    lassign [inst_center $inst] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set key [expr { $clock_net eq "NULL" ? "" : [$clock_net getName] }]
    dict lappend groups $key [list $inst $x $y]
  }
}

# Groups from south to north by their centre, each visited nearest first
# from where the last one ended. A hop between two clock groups can meet
# the skew between their branches, so the chain crosses between groups only
# as often as it has to.
set order {}
foreach {key members} $groups {
  set y_sum 0
  foreach member $members {
    incr y_sum [lindex $member 2]
  }
  lappend order [list $key [expr { double($y_sum) / [llength $members] }]]
}
set flops {}
set here_x 0
set here_y 0
foreach entry [lsort -real -index 1 $order] {
  set left [dict get $groups [lindex $entry 0]]
  while { [llength $left] > 0 } {
    set best 0
    set best_distance Inf
    set index 0
    foreach member $left {
      set distance [expr { abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend flops $member
    lassign $member inst here_x here_y
  }
}
utl::info FLW 725 "Scan flops: [llength $flops] in [dict size $groups] clock groups."

set ports {}
foreach bterm [$block getBTerms] {
  if { [regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]\$" [$bterm getName] -> chain] } {
    lappend ports [list $chain $bterm]
  }
}
set ports [lsort -integer -index 0 $ports]
set chains [llength $ports]
if { $chains == 0 || [llength $flops] < $chains } {
  utl::error FLW 723 "[llength $flops] scan flops for $chains chains."
}

# Stitch the chains
# Chain i takes the i-th of equal runs of that order, chain 0 lowest. The
# scan flops have only an inverted output, so the chains invert at every
# stage.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
foreach {chain in_port} [join $ports] {
  set start [expr { $chain * [llength $flops] / $chains }]
  set end [expr { ($chain + 1) * [llength $flops] / $chains - 1 }]
  set members [lrange $flops $start $end]

  set previous [chain_head $in_port]
  set position 0
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm $::env(SCAN_IN_PIN)] connect $previous
    set previous [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm $::env(SCAN_OUT_PIN)] connect $previous
    }
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # The last flop drives the output port through a buffer of its own, so
  # that no functional net reaches two ports
  set out_port [$block findBTerm [string map [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] [$in_port getName]]]
  lassign [chain_tail $out_port] kind sink
  if { $kind eq "port" } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_out_net_$chain"]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $previous
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    $sink connect $net
    # Beside its port, inside the core: the port then sees one cell and a
    # short wire, as the level's timing view assumes. (At the last flop,
    # up to 88 um from the pin, the wire's resistance lay behind the
    # buffer, and the view read the port's paths up to 22 ps better than
    # flat timing at FF.) Detailed placement legalises it.
    lassign [inst_center $out_port] x y
    set core [$block getCoreArea]
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    set x [expr { min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $sink connect $previous
  }
  utl::info FLW 724 "Scan chain $chain: [llength $members] flops."
}
close $report
